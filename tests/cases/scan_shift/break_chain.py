#!/usr/bin/env python3
# Broken copy of a scan netlist

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"(SDFH\w*\s+(\\\S+|\S+)\s*\()(.*?)\);", re.DOTALL)
ENABLE = re.compile(r"\.SE\([^()]*\)")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the scan enable of one scan flop tied low, "
                                                 "so that its chain captures functional data while shifting.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--flop", type=float, default=0.5, help="which scan flop, as a share of the file order")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        print(f"break_chain: no scan flop in {options.netlist}")
        sys.exit(1)

    # Tie the chosen flop's enable low
    flop = flops[min(len(flops) - 1, int(options.flop * len(flops)))]
    pins, count = ENABLE.subn(".SE(1'b0)", flop.group(3))
    if count != 1:
        print(f"break_chain: {flop.group(2)} has no single SE connection")
        sys.exit(1)
    with open(options.copy, "w") as handle:
        handle.write(text[:flop.start(3)] + pins + text[flop.end(3):])
    print(f"break_chain: SE of {flop.group(2)} tied low in {options.copy}")


if __name__ == "__main__":
    main()

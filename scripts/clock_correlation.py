#!/usr/bin/env python3
"""Clock arrivals of a flow stage against the flat run's, at the partition clock pins and at each top clock gate's earliest and latest register."""

import argparse
import os
import re
import sys
from collections import defaultdict


def read_flow(path):
    """Return {pin: (early, late, gate)} from a flow stage's arrival listing."""
    pins = {}
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                raise SystemExit(f"clock_correlation: unparsed line in {path}: {line.strip()}")
            pins[words[0]] = (float(words[1]), float(words[2]), words[3])
    if not pins:
        raise SystemExit(f"clock_correlation: no pin in {path}")
    return pins


def read_flat(path, pins_path):
    """Return {pin: (early, late)} from the flat run's report and its partition pin listing, in ps."""
    arrivals = {}
    for source in (path, pins_path):
        scale = None
        with open(source) as listing:
            for line in listing:
                found = re.search(r"unit (\S+)", line) if line.startswith("#") else None
                if found:
                    scale = float(found.group(1)) / 1e-12
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split()
                if len(words) != 4 or words[2] == "-":
                    raise SystemExit(f"clock_correlation: unparsed line in {source}: {line.strip()}")
                if scale is None:
                    raise SystemExit(f"clock_correlation: no unit in {source}")
                arrivals[words[0]] = (float(words[2]) * scale, float(words[3]) * scale)
    return arrivals


def compare(flow_path, flat_path, bound, show):
    """Print one stage's arrivals against the flat run's and return whether they agree within the bound."""
    flow = read_flow(flow_path)
    flat = read_flat(flat_path, re.sub(r"\.txt$", "_pins.txt", flat_path))
    missing = [pin for pin in flow if pin not in flat]
    if missing:
        print(f"clock_correlation: {len(missing)} pins of {flow_path} missing from the flat run, first {missing[0]}")
        return False

    # Partition clock pins
    rows = []
    for pin, (early, late, gate) in sorted(flow.items()):
        if gate == "partition":
            rows.append((pin, "pin", early, late, flat[pin][0], flat[pin][1]))

    # Earliest and latest register of every clock gate
    gates = defaultdict(list)
    for pin, (early, late, gate) in flow.items():
        if gate != "partition":
            gates[gate].append(pin)
    gate_rows = []
    for gate, pins in gates.items():
        first = min(pins, key=lambda pin: flat[pin][0])
        last = max(pins, key=lambda pin: flat[pin][1])
        gate_rows.append((first, f"earliest of {gate}", flow[first][0], flow[first][1], flat[first][0], flat[first][1]))
        gate_rows.append((last, f"latest of {gate}", flow[last][0], flow[last][1], flat[last][0], flat[last][1]))
    if not rows or not gate_rows:
        print(f"clock_correlation: {flow_path} holds {len(rows)} partition pins and {len(gates)} clock gates")
        return False

    def worst(row):
        return max(abs(row[4] - row[2]), abs(row[5] - row[3]))

    print(f"clock_correlation: {flow_path} against {flat_path}")
    print(f"{'pin':64s} {'flow early':>10s} {'flat early':>10s} {'flow late':>10s} {'flat late':>10s}")
    for pin, kind, early, late, flat_early, flat_late in rows:
        print(f"{pin[:64]:64s} {early:10.1f} {flat_early:10.1f} {late:10.1f} {flat_late:10.1f}")
    gate_rows.sort(key=worst, reverse=True)
    for pin, kind, early, late, flat_early, flat_late in gate_rows[:show]:
        print(f"{pin[:64]:64s} {early:10.1f} {flat_early:10.1f} {late:10.1f} {flat_late:10.1f}  {kind}")
    largest_pin = max(worst(row) for row in rows)
    largest_gate = worst(gate_rows[0])
    print(f"largest difference {largest_pin:.1f} ps at {len(rows)} partition pins, "
          f"{largest_gate:.1f} ps at the earliest and latest registers of {len(gates)} clock gates")
    if max(largest_pin, largest_gate) > bound:
        print(f"clock_correlation: {flow_path} differs by more than {bound:.1f} ps")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", action="append", required=True,
                        help="FLOW=FLAT: a flow stage's listing (reports/clock_arrivals_STAGE_CORNER.txt) "
                             "and the flat run's clock arrival report at the same corner")
    parser.add_argument("--bound", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--show", type=int, default=5, help="gates to print, largest difference first")
    args = parser.parse_args()

    failed = 0
    for pair in args.pair:
        flow_path, _, flat_path = pair.partition("=")
        for path in (flow_path, flat_path):
            if not os.path.isfile(path):
                raise SystemExit(f"clock_correlation: FAIL, {path} is missing")
        if not compare(flow_path, flat_path, args.bound, args.show):
            failed += 1
    if failed:
        print(f"clock_correlation: FAIL, {failed} of {len(args.pair)} listings differ or could not be read")
        sys.exit(1)
    print(f"clock_correlation: PASS, {len(args.pair)} listings within {args.bound:.1f} ps of the flat run")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Net totals of two SPEF files side by side."""

import argparse
import gzip
import re
import sys


def read_spef(path):
    """Return {net: (total capacitance in fF, summed resistance in ohms, resistor count)}."""
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    nets = {}
    c_scale = {"PF": 1000.0, "FF": 1.0}
    r_scale = {"OHM": 1.0, "KOHM": 1000.0}
    cap_unit = 1000.0
    res_unit = 1.0
    net = None
    section = None
    with opener(path, "rt") as spef:
        for line in spef:
            line = line.strip()
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * c_scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * r_scale[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                net = names.get(name, name)
                nets[net] = [float(total) * cap_unit, 0.0, 0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*") and net is None and re.match(r"^\*\d+\s", line):
                index, name = line.split(maxsplit=1)
                names[index] = name.replace("\\", "")
            elif section == "res" and net is not None and line:
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * res_unit
                    nets[net][2] += 1
    if not nets:
        raise SystemExit(f"spef_compare: no net in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--nets", help="file of net names, one a line; else every net in both")
    parser.add_argument("--top", type=int, default=20, help="nets to print, largest resistance change first")
    args = parser.parse_args()

    print(f"spef_compare: reading {args.first}", file=sys.stderr)
    first = read_spef(args.first)
    print(f"spef_compare: reading {args.second}", file=sys.stderr)
    second = read_spef(args.second)
    if args.nets:
        with open(args.nets) as listing:
            wanted = [name.strip() for name in listing if name.strip()]
        missing = [name for name in wanted if name not in first or name not in second]
        if missing:
            raise SystemExit(f"spef_compare: {len(missing)} nets missing, first {missing[0]}")
    else:
        wanted = sorted(set(first) & set(second))
        only = len(set(first) ^ set(second))
        print(f"spef_compare: {len(wanted)} nets in both, {only} in one only")

    rows = []
    for name in wanted:
        cap_a, res_a, count_a = first[name]
        cap_b, res_b, count_b = second[name]
        rows.append((res_b - res_a, name, cap_a, cap_b, res_a, res_b, count_a, count_b))
    total_cap = [sum(row[2] for row in rows), sum(row[3] for row in rows)]
    total_res = [sum(row[4] for row in rows), sum(row[5] for row in rows)]
    print(f"total capacitance {total_cap[0]:.1f} and {total_cap[1]:.1f} fF, resistance {total_res[0]:.0f} and {total_res[1]:.0f} ohm")
    print(f"{'net':60s} {'C1 fF':>9s} {'C2 fF':>9s} {'R1 ohm':>9s} {'R2 ohm':>9s} {'n1':>5s} {'n2':>5s}")
    for row in sorted(rows, key=lambda row: -abs(row[0]))[:args.top]:
        _, name, cap_a, cap_b, res_a, res_b, count_a, count_b = row
        print(f"{name:60s} {cap_a:9.2f} {cap_b:9.2f} {res_a:9.1f} {res_b:9.1f} {count_a:5d} {count_b:5d}")


if __name__ == "__main__":
    main()

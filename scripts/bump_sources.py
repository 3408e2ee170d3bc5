#!/usr/bin/env python3
# Bump sources of the top's sign-off configuration

import argparse
import sys
import tomllib
from pathlib import Path

HEADER = "# Modelled bump pads on the M9 straps, from the grid stage's {bumps} by scripts/bump_sources.py"
POINTS_A_LINE = 4


def fail(message):
    print(f"bump_sources: FAIL, {message}")
    sys.exit(1)


# Split a rail's points into pads, each a list of strap columns
# The grid stage writes a pad's columns one after another, each from south to north 2 um apart.
def pads(points):
    columns = []
    for layer, x, y in points:
        column = columns[-1] if columns else None
        if column and column[-1][1] == x and abs(y - column[-1][2] - 2.0) < 1e-6:
            column.append((layer, x, y))
        else:
            columns.append([(layer, x, y)])
    grouped = []
    for column in columns:
        middle = column[len(column) // 2][2]
        if grouped and grouped[-1][0][len(grouped[-1][0]) // 2][2] == middle:
            grouped[-1].append(column)
        else:
            grouped.append([column])
    return grouped


def format_sources(net, points):
    lines = [f"sources.{net} = ["]
    for start in range(0, len(points), POINTS_A_LINE):
        chunk = points[start:start + POINTS_A_LINE]
        lines.append("    " + " ".join(f'["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in chunk))
    lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", default="build/feeder_top/reports/bumps.toml")
    parser.add_argument("--config", default="signoff/feeder_top.toml")
    parser.add_argument("--out", help="file to write, by default the configuration itself")
    parser.add_argument("--one-point", action="store_true",
                        help="feed each bump at the middle point of its first strap alone")
    args = parser.parse_args()

    # Refuse to weaken the committed configuration
    out = Path(args.out or args.config)
    if args.one_point and out.resolve() == Path(args.config).resolve():
        fail("the one-point model goes to a scratch copy, never to the configuration")

    # Read the bump list
    if not Path(args.bumps).is_file():
        fail(f"no bump list {args.bumps}")
    with open(args.bumps, "rb") as handle:
        sources = tomllib.load(handle).get("sources", {})
    if set(sources) != {"VDD", "VSS"}:
        fail(f"{args.bumps} gives sources for {sorted(sources)}, not VDD and VSS")

    # Cut the configuration at its power table, which must come last
    text = Path(args.config).read_text().splitlines()
    if "[power]" not in text:
        fail(f"{args.config} has no [power] table")
    start = text.index("[power]")
    if start > 0 and text[start - 1].startswith("#"):
        start -= 1
    if any(line.startswith("[") for line in text[text.index("[power]") + 1:]):
        fail(f"a table follows [power] in {args.config}")

    # Write the sources of each rail
    lines = text[:start] + [HEADER.format(bumps=args.bumps), "[power]"]
    for net in ("VDD", "VSS"):
        points = [tuple(point) for point in sources[net]]
        bumps = pads(points)
        if args.one_point:
            points = [pad[0][len(pad[0]) // 2] for pad in bumps]
        print(f"bump_sources: {net}: {len(bumps)} bumps, {len(points)} source points")
        lines += format_sources(net, points)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")

    # Read the result back
    with open(out, "rb") as handle:
        written = tomllib.load(handle)["power"]["sources"]
    count = sum(len(points) for points in written.values())
    print(f"bump_sources: wrote {out}, {count} source points")


if __name__ == "__main__":
    main()

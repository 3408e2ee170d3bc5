#!/usr/bin/env python3
# Flat timing across both levels

import argparse
import math

from own_check import Check

MODES = ("func", "shift")
CORNERS = ("SS", "FF")

check = Check("flat_timing")


def read_report(path, mode, corner):
    check.need_file(path, f"{mode} {corner} report")
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or lines[-1] != "# end":
        check.fail(f"{path} has no closing line; the run may have stopped early")

    # Check the heading
    words = lines[0].split()
    fields = dict(zip(words[3::2], words[4::2])) if words[:3] == ["#", "flat", "timing"] else {}
    if fields.get("corner") != corner or fields.get("mode") != mode or "unit" not in fields:
        check.fail(f"{path} does not begin with the heading of a {mode} run at {corner}: '{lines[0]}'")
    scale = float(fields["unit"]) / 1e-12

    # Read the summary lines
    summary = {}
    for line in lines[1:4]:
        words = line.split()
        try:
            if words[0] in ("setup", "hold") and words[1] == "wns" and words[3] == "tns" and len(words) == 5:
                summary[words[0]] = (float(words[2]) * scale, float(words[4]) * scale)
            elif words[0] == "unannotated" and len(words) == 2:
                summary["unannotated"] = int(words[1])
        except (ValueError, IndexError):
            check.fail(f"{path}: cannot parse '{line}'")
    if set(summary) != {"setup", "hold", "unannotated"}:
        check.fail(f"{path} lacks a setup, hold or unannotated line")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Judge the flat runs across both levels in both modes at both "
                                                 "corners.")
    parser.add_argument("--report", nargs="+", required=True, metavar="MODE:CORNER=PATH",
                        help="report of each run, such as func:SS=build/checks/flat/flat_func_SS.rpt")
    options = parser.parse_args()

    # Take one report for every mode and corner
    paths = {}
    for entry in options.report:
        key, separator, path = entry.partition("=")
        mode, _, corner = key.partition(":")
        if not separator or mode not in MODES or corner not in CORNERS:
            check.fail(f"'{entry}' is not MODE:CORNER=PATH with a mode of {MODES} and a corner of {CORNERS}")
        paths[(mode, corner)] = path
    absent = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in paths]
    if absent:
        check.fail(f"no report of the runs {', '.join(absent)}")

    misses = []
    worst = {"setup": math.inf, "hold": math.inf}
    for mode in MODES:
        for corner in CORNERS:
            summary = read_report(paths[(mode, corner)], mode, corner)

            # Judge slack, and that every loaded net carried parasitics
            for side in ("setup", "hold"):
                wns, tns = summary[side]
                if abs(wns) > 1e20:
                    misses.append(f"{mode} {corner}: no {side} path was timed")
                    continue
                worst[side] = min(worst[side], wns)
                if wns < 0:
                    misses.append(f"{mode} {corner}: {side} WNS {wns:.1f} ps, TNS {tns:.1f} ps")
            if summary["unannotated"]:
                misses.append(f"{mode} {corner}: {summary['unannotated']} loaded nets have no parasitics")
            check.say(f"{mode} {corner}: setup WNS {summary['setup'][0]:.1f} ps (TNS {summary['setup'][1]:.1f}), "
                      f"hold WNS {summary['hold'][0]:.1f} ps (TNS {summary['hold'][1]:.1f}), "
                      f"{summary['unannotated']} loaded nets without parasitics")
    check.finish(misses, f"worst setup {worst['setup']:.1f} ps, worst hold {worst['hold']:.1f} ps "
                         f"over {len(MODES) * len(CORNERS)} runs")


if __name__ == "__main__":
    check.run(main)

#!/usr/bin/env python3
# Insertion delay and skew through both levels

import argparse
import math

from own_check import Check

# Limits in ps, on arrivals without derates
INSERTION_LIMIT = 595.0
PARTITION_SKEW_LIMIT = 80.0
TOTAL_SKEW_LIMIT = 100.0

check = Check("clock_arrivals")


class Arrivals:
    def __init__(self, corner, path):
        self.corner = corner
        self.path = path
        self.partitions = []
        self.pins = {}
        self.missing = []


def read_report(label, path):
    check.need_file(path, f"{label} report")
    arrivals = Arrivals(label, path)
    corner, _, mode = label.partition("_")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if len(lines) < 3:
        check.fail(f"{path} holds {len(lines)} lines; is it cut short?")

    # Check the heading: corner, mode, derates and time unit
    words = lines[0].split()
    fields = dict(zip(words[3::2], words[4::2])) if words[:3] == ["#", "clock", "arrivals"] else {}
    if (fields.get("corner") != corner or fields.get("mode") != (mode or "func")
            or fields.get("derates") != "none" or "unit" not in fields):
        check.fail(f"{path} does not begin with the heading of a {corner} run in mode {mode or 'func'} "
                   f"without derates: '{lines[0]}'")
    scale = float(fields["unit"]) / 1e-12
    if not lines[1].startswith("# partitions "):
        check.fail(f"{path} names no partition instances on its second line")
    arrivals.partitions = lines[1].split()[2:]

    # Read one pin a line, up to the closing count
    closing = lines[-1].split()
    if closing[:2] != ["#", "end"] or len(closing) != 4 or not closing[2].isdigit():
        check.fail(f"{path} has no closing line; the run may have stopped early")
    for number, line in enumerate(lines[2:-1], 3):
        words = line.rsplit(None, 3)
        if len(words) != 4 or words[1] not in ("register", "macro"):
            check.fail(f"{path}:{number}: cannot parse '{line}'")
        pin, kind, early, late = words
        if early == "-" or late == "-":
            arrivals.missing.append(pin)
            continue
        try:
            times = (float(early) * scale, float(late) * scale)
        except ValueError:
            check.fail(f"{path}:{number}: cannot parse '{line}'")
        if not all(math.isfinite(time) for time in times):
            check.fail(f"{path}:{number}: arrival is not a number")
        arrivals.pins[pin] = (kind, times)
    if len(arrivals.pins) + len(arrivals.missing) != int(closing[2]):
        check.fail(f"{path} lists {len(arrivals.pins) + len(arrivals.missing)} pins, its closing line {closing[2]}")
    if not arrivals.pins:
        check.fail(f"{path} lists no clock pin")
    return arrivals


def spread(entries):
    earliest = min(entries, key=lambda entry: entry[1][0])
    latest = max(entries, key=lambda entry: entry[1][1])
    return latest[1][1] - earliest[1][0], earliest, latest


def judge(arrivals, misses):
    corner = arrivals.corner
    check.say(f"{corner}: {len(arrivals.pins)} clock pins, "
              f"{sum(1 for kind, _ in arrivals.pins.values() if kind == 'macro')} of them on macros")
    for pin in arrivals.missing[:5]:
        misses.append(f"{corner}: no clock arrival at {pin}")
    if len(arrivals.missing) > 5:
        misses.append(f"{corner}: no clock arrival at {len(arrivals.missing) - 5} more pins")

    # Sort the pins by partition instance
    groups = {instance: [] for instance in arrivals.partitions}
    groups["top"] = []
    for pin, (kind, times) in arrivals.pins.items():
        instance = pin.split("/", 1)[0]
        groups[instance if instance in arrivals.partitions else "top"].append((pin, times))

    # Insertion delay at every pin
    entries = [(pin, times) for pin, (_, times) in arrivals.pins.items()]
    late_pin, (_, insertion) = max(entries, key=lambda entry: entry[1][1])
    check.say(f"{corner}: insertion delay {insertion:.1f} ps at {late_pin}")
    if insertion > INSERTION_LIMIT:
        over = sum(1 for _, times in entries if times[1] > INSERTION_LIMIT)
        misses.append(f"{corner}: insertion delay {insertion:.1f} ps at {late_pin}, over {INSERTION_LIMIT:.0f} ps "
                      f"at {over} pin{'s' if over > 1 else ''}")

    # Skew inside each partition, then across both levels
    worst = 0.0
    for instance in arrivals.partitions:
        if not groups[instance]:
            misses.append(f"{corner}: no clock pin in {instance}")
            continue
        skew, earliest, latest = spread(groups[instance])
        worst = max(worst, skew)
        check.say(f"{corner}: {instance}: {len(groups[instance])} pins, {earliest[1][0]:.1f} to {latest[1][1]:.1f} ps, "
                  f"skew {skew:.1f} ps")
        if skew > PARTITION_SKEW_LIMIT:
            misses.append(f"{corner}: skew {skew:.1f} ps in {instance}, over {PARTITION_SKEW_LIMIT:.0f} ps, "
                          f"from {earliest[0]} to {latest[0]}")
    if groups["top"]:
        skew, earliest, latest = spread(groups["top"])
        check.say(f"{corner}: top: {len(groups['top'])} pins, {earliest[1][0]:.1f} to {latest[1][1]:.1f} ps, "
                  f"skew {skew:.1f} ps")
    total, earliest, latest = spread(entries)
    check.say(f"{corner}: skew across both levels {total:.1f} ps, from {earliest[0]} to {latest[0]}")
    if total > TOTAL_SKEW_LIMIT:
        misses.append(f"{corner}: skew across both levels {total:.1f} ps, over {TOTAL_SKEW_LIMIT:.0f} ps")
    return insertion, worst, total


def write_handoff(path, runs, misses):
    pins = sorted(set().union(*(set(run.pins) for run in runs)))
    for run in runs:
        absent = [pin for pin in pins if pin not in run.pins and pin not in run.missing]
        if absent:
            misses.append(f"{run.corner}: {len(absent)} pins of the other corners are not listed, such as {absent[0]}")
    with open(path, "w") as handle:
        columns = ["instance", "pin", "kind"]
        for run in runs:
            columns += [f"{run.corner}_earliest_ps", f"{run.corner}_latest_ps"]
        handle.write("\t".join(columns) + "\n")
        for pin in pins:
            instance, _, name = pin.rpartition("/")
            kind = next(run.pins[pin][0] for run in runs if pin in run.pins)
            row = [instance, name, kind]
            for run in runs:
                times = run.pins[pin][1] if pin in run.pins else None
                row += [f"{times[0]:.1f}", f"{times[1]:.1f}"] if times else ["-", "-"]
            handle.write("\t".join(row) + "\n")
    check.say(f"per-instance arrivals of {len(pins)} pins written to {path}")


def main():
    parser = argparse.ArgumentParser(description="Judge insertion delay and skew from the flat run's clock arrivals "
                                                 "at every register and macro clock pin, and write the hand-off table.")
    parser.add_argument("--report", nargs="+", required=True, metavar="RUN=PATH",
                        help="arrival report of each run, named CORNER for mode func or CORNER_MODE, "
                             "such as SS=build/checks/flat/clock_arrivals_SS.txt")
    parser.add_argument("--handoff", required=True, help="table of earliest and latest arrivals to write")
    options = parser.parse_args()

    # Read every corner's report
    runs = []
    for entry in options.report:
        corner, separator, path = entry.partition("=")
        if not separator or not corner:
            check.fail(f"'{entry}' is not CORNER=PATH")
        runs.append(read_report(corner, path))

    # Judge each corner and write the hand-off table
    misses = []
    figures = []
    for run in runs:
        insertion, partition_skew, total_skew = judge(run, misses)
        figures.append(f"{run.corner} insertion {insertion:.0f} ps, partition skew {partition_skew:.0f} ps, "
                       f"total skew {total_skew:.0f} ps")
    write_handoff(options.handoff, runs, misses)
    check.finish(misses, "; ".join(figures))


if __name__ == "__main__":
    check.run(main)

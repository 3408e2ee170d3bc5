#!/usr/bin/env python3
# SLVT share of cells

import argparse
import re

import layout_files
import netlist_files
from own_check import Check

# SLVT cells as a share of logic cells, at most
LIMIT = 28.0
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

check = Check("vt_share")


# Count each master through the hierarchy, once for every copy of a module
def netlist_counts(modules, name, copies, counts):
    for instance in modules[name].instances:
        if instance.master in modules:
            netlist_counts(modules, instance.master, copies, counts)
        else:
            counts[instance.master] = counts.get(instance.master, 0) + copies


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT cells among the logic cells of a DEF or of "
                                                 "netlists taken through their hierarchy.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="one level's DEF")
    source.add_argument("--netlist", nargs="+", help="netlists of the top and the modules it holds")
    parser.add_argument("--top", help="top module of the netlists")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that tell logic from taps and fillers")
    options = parser.parse_args()
    masters, _ = layout_files.read_lefs(options.lef)

    # Count the masters
    counts = {}
    if options.def_path:
        check.need_file(options.def_path, "DEF")
        design = layout_files.Design(options.def_path)
        for component, _ in layout_files.component_masters(design, masters):
            counts[component.master] = counts.get(component.master, 0) + 1
    else:
        for path in options.netlist:
            check.need_file(path, "netlist")
        modules = netlist_files.read_netlists(options.netlist)
        if options.top not in modules:
            check.fail(f"no netlist defines the top module {options.top}")
        netlist_counts(modules, options.top, 1, counts)
        missing = sorted(master for master in counts if master not in masters)
        if missing:
            check.fail(f"no LEF for {len(missing)} masters: {', '.join(missing[:5])}")

    # Sort the logic cells by threshold voltage
    flavours = {}
    left_out = 0
    for master, count in counts.items():
        if not masters[master].is_logic():
            left_out += count
            continue
        match = THRESHOLD.search(master)
        if not match:
            check.fail(f"the threshold voltage of {master} cannot be read from its name")
        flavour = NAMES[match.group(1)]
        flavours[flavour] = flavours.get(flavour, 0) + count
    total = sum(flavours.values())
    if total == 0:
        check.fail("no logic cells to count")
    check.say(f"{total} logic cells, {left_out} taps, fillers and macros left out")
    for flavour, count in sorted(flavours.items()):
        check.say(f"{flavour}: {count} cells, {100 * count / total:.1f}%")

    share = 100 * flavours.get("SLVT", 0) / total
    misses = [f"SLVT cells are {share:.1f}% of cells, over {LIMIT:.0f}%"] if share > LIMIT else []
    check.finish(misses, f"SLVT {share:.1f}% of cells (limit {LIMIT:.0f}%)")


if __name__ == "__main__":
    check.run(main)

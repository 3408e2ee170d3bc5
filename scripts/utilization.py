#!/usr/bin/env python3
# Utilization of a level

import argparse

import layout_files
from layout_files import Box
from own_check import Check

# Partition target, on the routed layout
# The figure must come to the target or more, as printed to a tenth of a point.
PARTITION_TARGET = 54.0

check = Check("utilization")


def row_box(row, sites):
    if row.site not in sites:
        check.fail(f"no LEF gives the site {row.site}")
    site = sites[row.site]
    return Box(row.x, row.y, row.x + row.count_x * site.width, row.y + row.count_y * site.height)


def area_sums(placed):
    sums = {"macros": 0.0, "cells": 0.0, "taps": 0.0, "fillers": 0.0}
    for _, master in placed:
        if master.is_block():
            sums["macros"] += master.area()
        elif master.is_filler():
            sums["fillers"] += master.area()
        elif master.is_tap():
            sums["taps"] += master.area()
        else:
            sums["cells"] += master.area()
    return sums


# Find the notch: a blockage that reaches the die's northeast corner
def find_notch(design):
    die = layout_files.die_box(design)
    corners = [box for _, box in design.blockages
               if abs(box.x1 - die.x1) < 1e-3 and abs(box.y1 - die.y1) < 1e-3]
    if not corners:
        check.fail(f"{design.path} has a rectangular die and no blockage at its northeast corner, so the notch is unknown")
    notch = max(corners, key=Box.area)
    check.say(f"notch {notch}, {100 * (notch.x1 - notch.x0) / (die.x1 - die.x0):.1f}% of the width and "
              f"{100 * (notch.y1 - notch.y0) / (die.y1 - die.y0):.1f}% of the height")
    return notch


def main():
    parser = argparse.ArgumentParser(description="Measure the utilization of the partition's core or of the top's L.")
    parser.add_argument("--level", required=True, choices=("decode_part", "feeder_top"))
    parser.add_argument("--def", dest="def_path", required=True, help="the level's placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the DEF")
    options = parser.parse_args()

    # Read the layout
    check.need_file(options.def_path, "DEF")
    masters, sites = layout_files.read_lefs(options.lef)
    design = layout_files.Design(options.def_path)
    placed = layout_files.component_masters(design, masters)
    if not design.rows:
        check.fail(f"{options.def_path} has no rows")
    check.say(f"{len(placed)} components, {len(design.rows)} rows")
    sums = area_sums(placed)
    used = sums["macros"] + sums["cells"] + sums["taps"]

    # Partition: cells, taps and macros over the core
    # Rows are cut around macros, so the core is the box of the rows and the macros.
    if options.level == "decode_part":
        core = row_box(design.rows[0], sites)
        for row in design.rows[1:]:
            core = core.union(row_box(row, sites))
        for component, master in placed:
            if master.is_block():
                core = core.union(layout_files.component_box(component, master))
        share = 100 * used / core.area()
        check.say(f"core {core}, {core.area():.0f} um2")
        check.say(f"macros {sums['macros']:.0f} um2, cells {sums['cells']:.0f} um2, taps {sums['taps']:.0f} um2, "
                  f"fillers {sums['fillers']:.0f} um2 (not counted)")
        misses = []
        if round(share, 1) < PARTITION_TARGET:
            misses.append(f"utilization {share:.1f}% is under the target of {PARTITION_TARGET:.0f}%")
        check.finish(misses, f"partition utilization {share:.1f}% (target {PARTITION_TARGET:.0f}%)")
        return

    # Top: cells and macros over the L, without the notch
    if len(design.die) > 2:
        region = layout_files.die_area(design)
        check.say(f"the die is a polygon of {len(design.die)} points, {region:.0f} um2")
    else:
        notch = find_notch(design)
        region = layout_files.die_area(design) - notch.area()
        check.say(f"die {layout_files.die_area(design):.0f} um2, the L {region:.0f} um2")
    share = 100 * used / region
    check.say(f"partitions {sums['macros']:.0f} um2, cells {sums['cells']:.0f} um2, taps {sums['taps']:.0f} um2, "
              f"fillers {sums['fillers']:.0f} um2 (not counted)")
    check.say("the specification sets no utilization limit for the top, so the figure is reported alone")
    check.finish([], f"top utilization {share:.1f}% of the L")


if __name__ == "__main__":
    check.run(main)

#!/usr/bin/env python3
# Hold buffer share of cell area

import argparse
import re

import layout_files
from own_check import Check

# Hold buffers as a share of cell area, below these limits
LIMITS = {"decode_part": 10.0, "feeder_top": 8.0}

check = Check("hold_share")


def main():
    parser = argparse.ArgumentParser(description="Measure the area of the cells that hold repair inserted, as a share "
                                                 "of the level's cell area.")
    parser.add_argument("--level", required=True, choices=sorted(LIMITS))
    parser.add_argument("--def", dest="def_path", required=True, help="the level's DEF after hold repair")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the DEF")
    parser.add_argument("--prefix", required=True,
                        help="instance name that hold repair gives its buffers, followed by a number")
    options = parser.parse_args()
    if not options.prefix:
        check.fail("no hold buffer prefix given; set HOLD_BUFFER_PREFIX in the tools make include")

    # Read the layout
    check.need_file(options.def_path, "DEF")
    masters, _ = layout_files.read_lefs(options.lef)
    design = layout_files.Design(options.def_path)
    placed = layout_files.component_masters(design, masters)

    # Sum logic cells and the hold buffers among them
    # Taps, fillers and macros are left out, so the share is of the logic alone.
    hold_name = re.compile(rf"^{re.escape(options.prefix)}\d+$")
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    hold_masters = {}
    for component, master in placed:
        if not master.is_logic():
            continue
        cell_area += master.area()
        if hold_name.match(component.name):
            hold_area += master.area()
            hold_count += 1
            hold_masters[master.name] = hold_masters.get(master.name, 0) + 1
    if cell_area == 0:
        check.fail(f"{options.def_path} holds no logic cells")
    check.say(f"cell area {cell_area:.1f} um2 in {len(placed)} components")
    if hold_count:
        kinds = ", ".join(f"{count} {name}" for name, count in sorted(hold_masters.items()))
        check.say(f"{hold_count} hold buffer{'s' if hold_count > 1 else ''} named {options.prefix}<n>, {hold_area:.1f} um2 ({kinds})")
    else:
        check.say(f"no instance is named {options.prefix}<n>, so hold repair has not run on this layout "
                  f"or inserted nothing")

    share = 100 * hold_area / cell_area
    limit = LIMITS[options.level]
    misses = [f"hold buffers take {share:.2f}% of cell area, not under {limit:.0f}%"] if share >= limit else []
    check.finish(misses, f"{options.level} hold buffers {share:.2f}% of cell area (limit under {limit:.0f}%)")


if __name__ == "__main__":
    check.run(main)

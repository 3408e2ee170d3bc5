# GDS merge of a routed layout

import re
import sys

import pya


def say(text):
    print(f"gds: {text}", flush=True)


def merge(def_file, out_file, top, tech_file, lef_files, gds_files, allow_empty):
    # Read the DEF with the kit's layer map and the LEFs given, not the ones the technology names
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    say(f"read {def_file} with {len(lef_files)} LEF files")

    # Empty the cells that the LEFs drew, keeping the vias, so that the GDS files fill them
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(path)
        say(f"merged {path}")

    # Copy the design alone into a new layout, which leaves out the library cells it doesn't use
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))

    # Fail on a cell without layout, unless it may be empty, and on a cell that nothing places
    errors = 0
    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in merged.each_cell():
        if cell.name == top:
            continue
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                say(f"{cell.name} has no layout and stays empty")
            else:
                say(f"error: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            say(f"error: {cell.name} is placed nowhere")
            errors += 1

    merged.write(out_file)
    say(f"wrote {out_file} with {merged.cells()} cells")
    return errors


errors = merge(def_file, out_file, top, tech_file, lef_files.split(), gds_files.split(),  # noqa: F821
               allow_empty)  # noqa: F821
if errors:
    say(f"{errors} errors")
    sys.exit(1)

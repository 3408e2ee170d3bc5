# GDS merge of a routed layout

import re
import sys

import pya


def say(text):
    print(f"gds: {text}", flush=True)


def block_sizes(lef_files):
    # Read the size of each macro of class BLOCK from the LEF files, in um
    sizes = {}
    for path in lef_files:
        name = None
        block = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    block = False
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    block = True
                elif name and block and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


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

    # Place the mirrored and rotated blocks by their LEF size
    # A block that the LEF names as FOREIGN has no shapes while the DEF is
    # read, so a mirrored one is placed at its DEF point as if it had no
    # size, and would overlap the row below it once its GDS fills it.
    sizes = block_sizes(lef_files)
    top_cell = layout.cell(top)
    moved = 0
    for inst in top_cell.each_inst():
        trans = inst.dcplx_trans
        if inst.cell.name not in sizes or not inst.cell.dbbox().empty():
            continue
        if not trans.is_mirror() and trans.angle == 0:
            continue
        width, height = sizes[inst.cell.name]
        turned = pya.DCplxTrans(1.0, trans.angle, trans.is_mirror(), 0.0, 0.0) * pya.DBox(0, 0, width, height)
        inst.dcplx_trans = pya.DCplxTrans(1.0, trans.angle, trans.is_mirror(),
                                          trans.disp.x - turned.left, trans.disp.y - turned.bottom)
        moved += 1
    say(f"placed {moved} mirrored or rotated blocks by their LEF size")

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

    # Write without the time of day, so that a rebuild from the same layout gives the same file
    save_options = pya.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(out_file, save_options)
    say(f"wrote {out_file} with {merged.cells()} cells")
    return errors


errors = merge(def_file, out_file, top, tech_file, lef_files.split(), gds_files.split(),  # noqa: F821
               allow_empty)  # noqa: F821
if errors:
    say(f"{errors} errors")
    sys.exit(1)

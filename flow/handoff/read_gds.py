# GDS read back against the abstract

import re
import sys

import pya


def say(text):
    print(f"gds: {text}", flush=True)


def read_abstract(path, name):
    # Read the size and the OVERLAP boxes of one macro, in um
    size = None
    boxes = []
    macro = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro == name and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif macro == name and words[:1] == ["LAYER"]:
                layer = words[1]
            elif macro == name and words[:1] == ["RECT"] and layer == "OVERLAP":
                boxes.append(pya.DBox(*[float(word) for word in words[1:5]]))
    if size is None:
        raise SystemExit(f"gds: {path} has no macro {name} with a size")
    return size, boxes


def check(gds_file, top, lef_file, allow_empty):
    misses = []
    size, overlap = read_abstract(lef_file, top)
    layout = pya.Layout()
    layout.read(gds_file)
    tops = [cell.name for cell in layout.top_cells()]
    say(f"read {gds_file}: {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers, top cells {tops}")
    if tops != [top]:
        raise SystemExit(f"gds: expected the one top cell {top}, found {tops}")
    cell = layout.cell(top)

    # Cells without layout
    allowed = re.compile(allow_empty) if allow_empty else None
    empty = [other.name for other in layout.each_cell() if other.is_empty() and other.name != top]
    unexpected = [name for name in empty if not (allowed and allowed.match(name))]
    say(f"{len(empty)} empty cells, {len(unexpected)} of them not allowed")
    misses += [f"cell {name} has no layout" for name in unexpected[:5]]

    # Outline on 235/0 against the abstract's size and overlap geometry
    outline = pya.Region(cell.shapes(layout.layer(235, 0)))
    wanted = pya.Region()
    for box in overlap or [pya.DBox(0, 0, *size)]:
        wanted.insert(box.to_itype(layout.dbu))
    wanted.merge()
    if outline.is_empty() or not (outline ^ wanted).is_empty():
        misses.append(f"the outline on 235/0 ({outline.count()} shapes, bbox {outline.bbox().to_dtype(layout.dbu)}) "
                      f"is not the abstract's outline (bbox {wanted.bbox().to_dtype(layout.dbu)})")
    else:
        say(f"outline on 235/0 matches the abstract: {outline.count()} polygon with "
            f"{sum(polygon.num_points() for polygon in outline.each())} points")

    # Shapes in the part of the box that the outline leaves out, on every layer and in every cell
    notch = pya.Region(pya.Box(0, 0, round(size[0] / layout.dbu), round(size[1] / layout.dbu))) - wanted
    found = 0
    if not notch.is_empty():
        for index in layout.layer_indexes():
            inside = pya.Region(layout.begin_shapes_overlapping(cell, index, notch.bbox())) & notch
            if not inside.is_empty():
                found += inside.count()
                misses.append(f"{inside.count()} shapes on {layout.get_info(index)} in the notch, "
                              f"within {inside.bbox().to_dtype(layout.dbu)}")
        say(f"{found} shapes in the notch {notch.bbox().to_dtype(layout.dbu)}")

    for miss in misses:
        say(f"miss: {miss}")
    if misses:
        say(f"FAIL, {len(misses)} misses in {gds_file}")
        return 1
    say(f"PASS, {gds_file}")
    return 0


sys.exit(check(gds_file, top, lef_file, allow_empty))  # noqa: F821

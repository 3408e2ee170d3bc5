# L outline of the top's GDS

import pya

# Layer numbers of the kit's metals, vias and pins, from its KLayout layer map
KIT_LAYERS = {7, 18, 19, 20, 21, 25, 29, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95, 100, 101}


def say(text):
    print(f"outline: {text}", flush=True)


def read_def_outline(path):
    # Read the die and the hard placement blockage at its northeast corner, in DEF units
    units = die = None
    notches = []
    with open(path) as handle:
        section = None
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] == "BLOCKAGES":
                section = "BLOCKAGES"
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif section == "BLOCKAGES" and words[:3] == ["-", "PLACEMENT", "RECT"]:
                box = tuple(int(word) for word in words[3:7])
                notches.append(box)
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
                continue
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
    if units is None or die is None:
        raise SystemExit(f"outline: {path} gives no units or die area")
    notches = [box for box in notches if box[2] == die[2] and box[3] == die[3]]
    if len(notches) != 1:
        raise SystemExit(f"outline: expected one hard placement blockage at the die's northeast corner, "
                         f"found {len(notches)}")
    scale = 1.0 / units
    return [value * scale for value in die], [value * scale for value in notches[0]]


def draw(gds_in, gds_out, def_file, top):
    die, notch = read_def_outline(def_file)
    say(f"die {die[2]:.3f} x {die[3]:.3f} um, notch east of x {notch[0]:.3f} um and north of y {notch[1]:.3f} um")
    layout = pya.Layout()
    layout.read(gds_in)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"outline: {gds_in} has no cell {top}")

    # Take out the rectangle of the die and the box of the notch's blockage, which the DEF reader drew
    # Kit layers keep every shape, so that a real shape in the notch is left for the check to find.
    outline_layer = layout.layer(235, 0)
    notch_box = pya.DBox(*notch).to_itype(layout.dbu)
    removed = cell.shapes(outline_layer).size()
    cell.shapes(outline_layer).clear()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in KIT_LAYERS:
            continue
        for shape in list(cell.shapes(index).each()):
            if shape.is_box() and shape.box == notch_box:
                cell.shapes(index).erase(shape)
                removed += 1
                say(f"took out the notch's blockage box on {info}")

    # Draw the L
    points = [(die[0], die[1]), (die[2], die[1]), (die[2], notch[1]), (notch[0], notch[1]),
              (notch[0], die[3]), (die[0], die[3])]
    cell.shapes(outline_layer).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in points]))
    say(f"replaced {removed} shapes by the L on 235/0")

    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(gds_out, options)
    say(f"wrote {gds_out}")


draw(gds_in, gds_out, def_file, top)  # noqa: F821

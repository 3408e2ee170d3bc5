#!/usr/bin/env python3
# Outline and pin sides of the top's abstract

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from own_check import Check  # noqa: E402

check = Check("abstract")

# Distance in um within which a shape counts as on an edge
EDGE = 0.001


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.uses = {}
        self.obstructions = []


def read_lef(path, macro_name):
    check.need_file(path, "abstract")
    macro = None
    with open(path) as handle:
        lines = [line.split("#", 1)[0].split() for line in handle]
    blocks = []
    pin = None
    layer = None
    for number, words in enumerate(lines, 1):
        if not words:
            continue
        where = f"{path}:{number}"
        key = words[0]
        if not blocks:
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if key == "UNITS" or key == "MACRO":
                blocks.append(key)
                if key == "MACRO":
                    if macro is not None or len(words) != 2 or words[1] != macro_name:
                        check.fail(f"{where}: expected the one macro {macro_name}, found '{' '.join(words)}'")
                    macro = Macro(words[1])
                continue
            if words == ["END", "LIBRARY"]:
                break
        elif blocks[-1] == "UNITS":
            if words == ["END", "UNITS"]:
                blocks.pop()
                continue
            if key == "DATABASE" and words[-1] == ";":
                continue
        elif blocks[-1] == "MACRO":
            if key in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and words[-1] == ";":
                continue
            if key == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                macro.size = (float(words[1]), float(words[3]))
                continue
            if key == "PIN" and len(words) == 2:
                pin = words[1]
                macro.pins.setdefault(pin, [])
                blocks.append("PIN")
                continue
            if key == "OBS" and len(words) == 1:
                blocks.append("OBS")
                layer = None
                continue
            if words == ["END", macro.name]:
                blocks.pop()
                continue
        elif blocks[-1] == "PIN":
            if key in ("DIRECTION", "SHAPE") and words[-1] == ";":
                continue
            if key == "USE" and len(words) == 3:
                macro.uses[pin] = words[1]
                continue
            if words == ["PORT"]:
                blocks.append("PORT")
                layer = None
                continue
            if words == ["END", pin]:
                blocks.pop()
                continue
        elif blocks[-1] in ("PORT", "OBS"):
            if key == "LAYER" and len(words) == 3:
                layer = words[1]
                continue
            if key == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                box = tuple(float(word) for word in words[1:5])
                if blocks[-1] == "PORT":
                    macro.pins[pin].append((layer, box))
                else:
                    macro.obstructions.append((layer, box))
                continue
            if words == ["END"]:
                blocks.pop()
                continue
        check.fail(f"{where}: cannot parse '{' '.join(words)}'")
    if macro is None or macro.size is None:
        check.fail(f"{path} holds no macro {macro_name} with a size")
    if blocks:
        check.fail(f"{path} ends inside {blocks[-1]}")
    return macro


def find_notch(macro):
    # Mark the cells of the grid that the overlap boxes cover, and take the uncovered part as the notch
    boxes = [box for layer, box in macro.obstructions if layer == "OVERLAP"]
    if not boxes:
        check.fail("no OVERLAP geometry, so the outline is not drawn")
    width, height = macro.size
    xs = sorted({0.0, width} | {value for box in boxes for value in (box[0], box[2])})
    ys = sorted({0.0, height} | {value for box in boxes for value in (box[1], box[3])})
    free = []
    for column in range(len(xs) - 1):
        for row in range(len(ys) - 1):
            x = (xs[column] + xs[column + 1]) / 2
            y = (ys[row] + ys[row + 1]) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                free.append((xs[column], ys[row], xs[column + 1], ys[row + 1]))
    if any(box[0] < -EDGE or box[1] < -EDGE or box[2] > width + EDGE or box[3] > height + EDGE for box in boxes):
        check.fail("the OVERLAP geometry reaches outside the macro's size")
    if not free:
        check.fail("the OVERLAP geometry covers the whole box, so the outline is a rectangle, not an L")
    notch = (min(box[0] for box in free), min(box[1] for box in free),
             max(box[2] for box in free), max(box[3] for box in free))
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in free)
    if abs(area - (notch[2] - notch[0]) * (notch[3] - notch[1])) > 1e-6:
        check.fail(f"the part left out of the outline is not one box: {len(free)} pieces")
    if abs(notch[2] - width) > EDGE or abs(notch[3] - height) > EDGE:
        check.fail(f"the part left out, {notch}, is not at the northeast corner")
    return notch


def overlaps(box, other):
    return min(box[2], other[2]) - max(box[0], other[0]) > EDGE and min(box[3], other[3]) - max(box[1], other[1]) > EDGE


def side(box, width, notch):
    if box[0] <= EDGE:
        return "west"
    if box[1] <= EDGE:
        return "south"
    if box[0] >= notch[0] - EDGE and notch[1] - 1.0 <= box[3] <= notch[1] + EDGE:
        return "notch"
    return "elsewhere"


def main():
    parser = argparse.ArgumentParser(description="Check that a block's abstract is an L whose notch holds nothing, "
                                                 "with each pin on its side.")
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--macro", required=True, help="name of the block")
    parser.add_argument("--west", nargs="+", default=[], metavar="PATTERN", help="pins on the west edge")
    parser.add_argument("--notch", nargs="+", default=[], metavar="PATTERN",
                        help="pins on the notch's horizontal inner edge")
    parser.add_argument("--south", nargs="+", default=[], metavar="PATTERN",
                        help="pins at the middle of the south edge")
    parser.add_argument("--middle", type=float, default=5.0,
                        help="how far a south pin may stand from the middle of the edge, in um")
    options = parser.parse_args()

    macro = read_lef(options.lef, options.macro)
    width, height = macro.size
    notch = find_notch(macro)
    check.say(f"{macro.name}: {width:.3f} x {height:.3f} um, notch east of x {notch[0]:.3f} um "
              f"and north of y {notch[1]:.3f} um")

    misses = []
    # Nothing in the notch or outside the box
    shapes = [(f"pin {name}", layer, box) for name, ports in macro.pins.items() for layer, box in ports]
    shapes += [("obstruction", layer, box) for layer, box in macro.obstructions if layer != "OVERLAP"]
    for what, layer, box in shapes:
        if overlaps(box, notch):
            misses.append(f"{what} has a shape on {layer} in the notch at {box}")
        if box[0] < -EDGE or box[1] < -EDGE or box[2] > width + EDGE or box[3] > height + EDGE:
            misses.append(f"{what} has a shape on {layer} outside the box at {box}")

    # Every signal pin on its side
    groups = {"west": options.west, "notch": options.notch, "south": options.south}
    counts = dict.fromkeys(groups, 0)
    supplies = 0
    for name, ports in sorted(macro.pins.items()):
        if macro.uses.get(name) in ("POWER", "GROUND"):
            supplies += 1
            continue
        if not ports:
            misses.append(f"pin {name} has no shape")
            continue
        wanted = [group for group, patterns in groups.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(wanted) != 1:
            misses.append(f"pin {name} belongs to {len(wanted)} sides of the pin map")
            continue
        wanted = wanted[0]
        for layer, box in ports:
            found = side(box, width, notch)
            if found != wanted:
                misses.append(f"pin {name} on {layer} at {box} stands {found}, not {wanted}")
            elif wanted == "south" and abs((box[0] + box[2]) / 2 - width / 2) > options.middle:
                misses.append(f"pin {name} at x {(box[0] + box[2]) / 2:.3f} um is over {options.middle} um "
                              f"from the middle of the south edge")
        counts[wanted] += 1
    for group, patterns in groups.items():
        if patterns and not counts[group]:
            misses.append(f"no pin on the {group} side")
    figure = (f"{counts['west']} pins west, {counts['notch']} on the notch edge, {counts['south']} south, "
              f"{supplies} supply pins, {len(macro.obstructions)} obstruction boxes")
    check.finish(misses, figure)


if __name__ == "__main__":
    check.run(main)

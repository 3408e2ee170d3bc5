#!/usr/bin/env python3
# Abstract check against broken copies of an abstract

import argparse
import os
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_lef.py")


def pin_rect(lines, pin):
    # Index of the first RECT line of a pin
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", pin]:
            inside = True
        elif inside and words[:1] == ["RECT"]:
            return index
    raise SystemExit(f"test: no pin {pin} with a shape in the abstract")


def size_and_notch(lines):
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            width, height = float(words[1]), float(words[3])
    boxes = []
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "OVERLAP":
            boxes.append([float(word) for word in words[1:5]])
    notch_x = max(box[2] for box in boxes if box[3] >= height)
    notch_y = max(box[3] for box in boxes if box[2] >= width)
    return width, height, notch_x, notch_y


def move_pin(lines, pin, x, y):
    index = pin_rect(lines, pin)
    x0, y0, x1, y1 = [float(word) for word in lines[index].split()[1:5]]
    lines[index] = f"            RECT {x:.3f} {y:.3f} {x + x1 - x0:.3f} {y + y1 - y0:.3f} ;\n"


def add_after_pin_rect(lines, pin, text):
    lines.insert(pin_rect(lines, pin) + 1, text)


def add_obstruction(lines, text):
    index = max(number for number, line in enumerate(lines) if line.split() == ["END"])
    lines.insert(index, text)


def drop_layer(lines, name):
    kept = []
    skipping = False
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            skipping = words[1] == name
        elif words[:1] != ["RECT"]:
            skipping = False
        if not skipping:
            kept.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser(description="Run the abstract check on a good abstract and on broken copies.")
    parser.add_argument("--lef", required=True, help="abstract that passes")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True, help="folder for the broken copies")
    parser.add_argument("--west-pin", required=True, help="a pin of the west edge to move")
    parser.add_argument("--notch-pin", required=True, help="a pin of the notch edge to move")
    parser.add_argument("--south-pin", required=True, help="the pin at the middle of the south edge")
    parser.add_argument("--supply-pin", required=True, help="a supply pin")
    parser.add_argument("pin_map", nargs=argparse.REMAINDER, help="pin map options of the check, after --")
    options = parser.parse_args()
    pin_map = [word for word in options.pin_map if word != "--"]

    with open(options.lef) as handle:
        good = handle.readlines()
    width, height, notch_x, notch_y = size_and_notch(good)
    inside_x = (notch_x + width) / 2
    inside_y = (notch_y + height) / 2

    # Each case: name, what it breaks, the copy's lines, a word of the failure it must give
    cases = [("good", "the abstract as written", good, None)]
    lines = list(good)
    move_pin(lines, options.west_pin, width - 0.1, notch_y / 2)
    cases.append(("west_pin_east", f"{options.west_pin} moved to the east edge", lines, options.west_pin))
    lines = list(good)
    move_pin(lines, options.notch_pin, notch_x - 0.2, inside_y)
    cases.append(("notch_pin_vertical", f"{options.notch_pin} moved to the notch's vertical edge", lines,
                  options.notch_pin))
    lines = list(good)
    move_pin(lines, options.south_pin, width / 4, 0.0)
    cases.append(("clock_off_middle", f"{options.south_pin} moved to a quarter of the south edge", lines,
                  options.south_pin))
    lines = list(good)
    add_obstruction(lines, f"        LAYER M5 ;\n            RECT {inside_x:.3f} {inside_y:.3f} "
                           f"{inside_x + 1:.3f} {inside_y + 1:.3f} ;\n")
    cases.append(("notch_obstruction", "an M5 obstruction in the notch", lines, "obstruction"))
    lines = list(good)
    add_after_pin_rect(lines, options.supply_pin, f"            RECT {inside_x:.3f} {notch_y:.3f} "
                                                  f"{inside_x + 1.6:.3f} {height:.3f} ;\n")
    cases.append(("notch_strap", f"a {options.supply_pin} strap across the notch", lines, options.supply_pin))
    cases.append(("no_outline", "no OVERLAP geometry", drop_layer(good, "OVERLAP"), "OVERLAP"))

    os.makedirs(options.out, exist_ok=True)
    passed = failed = 0
    for name, what, lines, expected in cases:
        path = os.path.join(options.out, f"{name}.lef")
        with open(path, "w") as handle:
            handle.writelines(lines)
        result = subprocess.run([sys.executable, CHECK, "--lef", path, "--macro", options.macro] + pin_map,
                                capture_output=True, text=True, timeout=300)
        verdict = [line for line in result.stdout.splitlines() if "PASS" in line or "FAIL" in line or "miss:" in line]
        if expected is None:
            ok = result.returncode == 0
        else:
            ok = result.returncode != 0 and any(expected in line for line in verdict)
        passed += ok
        failed += not ok
        print(f"{'ok' if ok else 'WRONG'}  {name} ({what}): exit {result.returncode}, "
              f"{verdict[0] if verdict else 'no verdict'}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

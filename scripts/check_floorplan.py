#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys
from collections import defaultdict

LEVELS = ("decode_part", "feeder_top")

# Placed utilization of the partition
# The routed partition must come to 54% or more within an outline of at most
# 18,700 um2, and the south-row partition placed at 54.0% routed clean at
# 54.6%, so a placed value up to 56% leaves room for the growth after
# placement. Below 40% the core is far larger than planned, since the macros
# alone take 35% of the planned 22,000 um2.
PARTITION_UTILIZATION = (40.0, 56.0)

# Placed density of the top logic, per channel
# Up to 24% growth after placement must still leave a region routable, so a
# region is held to 60% (about 75% once grown).
TOP_REGION_DENSITY = 60.0

MAX_CHANNEL = 12.0
CHAINS = 8
SIGNAL_LAYER = {"decode_part": "M5", "feeder_top": "M7"}
MACRO_ORIENT = {"decode_part": {"N", "FN"}, "feeder_top": {"N", "FS"}}
ORIENT_NAME = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

# Chain cells
# A chain may pass buffers and inverters, which repair puts on long scan nets,
# but any other cell, or a flop entered other than on SI, breaks it.
SCAN_FLOP = re.compile(r"^SDF")
PASS_CELL = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")


class CheckError(Exception):
    pass


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0 = min(x0, x1), min(y0, y1)
        self.x1, self.y1 = max(x0, x1), max(y0, y1)

    def width(self):
        return self.x1 - self.x0

    def height(self):
        return self.y1 - self.y0

    def area(self):
        return self.width() * self.height()

    def overlap(self, other):
        w = min(self.x1, other.x1) - max(self.x0, other.x0)
        h = min(self.y1, other.y1) - max(self.y0, other.y0)
        return w * h if w > 1e-4 and h > 1e-4 else 0.0

    def grown(self, dx, dy):
        return Box(self.x0 - dx, self.y0 - dy, self.x1 + dx, self.y1 + dy)

    def covers(self, other, tolerance=0.002):
        return (self.x0 <= other.x0 + tolerance and self.y0 <= other.y0 + tolerance
                and self.x1 >= other.x1 - tolerance and self.y1 >= other.y1 - tolerance)

    def centre(self):
        return ((self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2)

    def contains_point(self, x, y):
        return self.x0 <= x < self.x1 and self.y0 <= y < self.y1

    def __str__(self):
        return f"({self.x0:.3f} {self.y0:.3f}) ({self.x1:.3f} {self.y1:.3f})"


# Settings

def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"settings file {path} is missing")
    values = {}
    make_line = re.compile(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|=|\+=)\s*(.*)$")
    tcl_line = re.compile(r"^set\s+(?:::env\()?([A-Za-z_][A-Za-z0-9_]*)\)?\s+(.*)$")
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        number = index + 1
        line = lines[index].strip()
        index += 1
        while (line.endswith("\\") or line.count("{") > line.count("}")) and index < len(lines):
            line = line.rstrip("\\") + " " + lines[index].strip()
            index += 1
        if not line or line.startswith("#") or re.match(r"^source\s+\S+$", line):
            continue
        match = make_line.match(line) or tcl_line.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        name = match.group(1)
        value = match.group(match.lastindex).split("#")[0].strip().strip('"{}')
        if len(match.groups()) == 3 and match.group(2) == "+=":
            values[name] = (values.get(name, "") + " " + value).strip()
        elif len(match.groups()) == 3 and match.group(2) == "?=":
            values.setdefault(name, value)
        else:
            values[name] = value
    return values


def setting(settings, name, path):
    if name not in settings:
        raise CheckError(f"{path} sets no {name}")
    return settings[name]


# LEF

def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF file {path} is missing")
        current = None
        kind = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    current = words[1]
                    kind = "macro"
                    masters[current] = {"class": None, "size": None}
                elif words[0] == "SITE" and len(words) == 2 and current is None:
                    current = words[1]
                    kind = "site"
                elif words[0] == "END" and len(words) == 2 and words[1] == current:
                    current = None
                elif current and words[0] == "CLASS" and kind == "macro":
                    masters[current]["class"] = words[1].rstrip(";")
                elif current and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
                    size = (float(words[1]), float(words[3].rstrip(";")))
                    if kind == "macro":
                        masters[current]["size"] = size
                    else:
                        sites[current] = size
    return masters, sites


# DEF

def def_tokens(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF file {path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            position = 0
            length = len(line)
            while position < length:
                char = line[position]
                if char.isspace():
                    position += 1
                elif char == "#":
                    break
                elif char == '"':
                    end = line.find('"', position + 1)
                    if end < 0:
                        raise CheckError(f"{path}:{number}: unterminated string")
                    yield line[position:end + 1], number
                    position = end + 1
                else:
                    end = position
                    while end < length and not line[end].isspace():
                        end += 1
                    yield line[position:end], number
                    position = end


class Def:
    SKIPPED = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "FILLS",
               "PINPROPERTIES", "REGIONS", "GROUPS", "SCANCHAINS", "SLOTS", "BEGINEXT"}
    SIMPLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
              "COMPONENTMASKSHIFT"}

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.layer_blockages = defaultdict(list)
        self.placement_blockages = []
        self.special_shapes = []
        self.net_shapes = []
        self.net_layers = set()
        self.track_layers = set()
        self.nets = {}
        self.ended = False
        self._parse()

    def _fail(self, number, message):
        raise CheckError(f"{self.path}:{number}: {message}")

    def _statement(self, stream):
        words = []
        for token, number in stream:
            if token == ";":
                return words, number
            words.append((token, number))
        raise CheckError(f"{self.path}: file ends inside a statement")

    def _number(self, token, number):
        try:
            return float(token)
        except ValueError:
            self._fail(number, f"expected a number, found '{token}'")

    def _um(self, token, number):
        return self._number(token, number) / self.units

    def _points(self, words, start, number):
        points = []
        position = start
        while position < len(words) and words[position][0] == "(":
            if position + 3 >= len(words) or words[position + 3][0] != ")":
                self._fail(number, "cannot read a point")
            points.append((self._um(words[position + 1][0], number),
                           self._um(words[position + 2][0], number)))
            position += 4
        return points, position

    def _parse(self):
        stream = def_tokens(self.path)
        for token, number in stream:
            if self.ended:
                self._fail(number, f"text after END DESIGN: '{token}'")
            if token in self.SIMPLE:
                self._statement(stream)
            elif token == "UNITS":
                words, number = self._statement(stream)
                if [w for w, _ in words[:2]] != ["DISTANCE", "MICRONS"] or len(words) != 3:
                    self._fail(number, "cannot parse UNITS")
                self.units = self._number(words[2][0], number)
            elif token == "DIEAREA":
                words, number = self._statement(stream)
                self._need_units(number)
                points, position = self._points(words, 0, number)
                if position != len(words) or len(points) < 2:
                    self._fail(number, "cannot parse DIEAREA")
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                if len(points) > 2:
                    self._fail(number, "the die is not a rectangle")
                self.die = Box(min(xs), min(ys), max(xs), max(ys))
            elif token == "ROW":
                self._row(*self._statement(stream))
            elif token == "TRACKS":
                words, number = self._statement(stream)
                text = [w for w, _ in words]
                if "LAYER" not in text or text.index("LAYER") == len(text) - 1:
                    self._fail(number, "cannot parse TRACKS")
                self.track_layers.update(text[text.index("LAYER") + 1:])
            elif token == "GCELLGRID":
                self._statement(stream)
            elif token in self.SKIPPED:
                self._skip_section(token, stream)
            elif token == "COMPONENTS":
                self._section(token, stream, self._component)
            elif token == "PINS":
                self._section(token, stream, self._pin)
            elif token == "BLOCKAGES":
                self._section(token, stream, self._blockage)
            elif token == "SPECIALNETS":
                self._section(token, stream, lambda w, n: self._net(w, n, special=True))
            elif token == "NETS":
                self._section(token, stream, lambda w, n: self._net(w, n, special=False))
            elif token == "END":
                following, number = next(stream, (None, number))
                if following != "DESIGN":
                    self._fail(number, f"unexpected END {following}")
                self.ended = True
            else:
                self._fail(number, f"cannot parse statement '{token}'")
        if not self.ended:
            raise CheckError(f"{self.path}: no END DESIGN")
        if self.die is None:
            raise CheckError(f"{self.path}: no DIEAREA")

    def _need_units(self, number):
        if not self.units:
            self._fail(number, "coordinates before UNITS")

    def _skip_section(self, name, stream):
        self._statement(stream)
        while True:
            token, number = next(stream, (None, None))
            if token is None:
                raise CheckError(f"{self.path}: file ends inside {name}")
            if token == "END":
                following, number = next(stream, (None, number))
                if following != name:
                    self._fail(number, f"END {following} inside {name}")
                return
            while token != ";":
                token, number = next(stream, (None, None))
                if token is None:
                    raise CheckError(f"{self.path}: file ends inside {name}")

    def _section(self, name, stream, handler):
        self._statement(stream)
        self._need_units(0)
        while True:
            token, number = next(stream, (None, None))
            if token is None:
                raise CheckError(f"{self.path}: file ends inside {name}")
            if token == "END":
                following, number = next(stream, (None, number))
                if following != name:
                    self._fail(number, f"END {following} inside {name}")
                return
            if token != "-":
                self._fail(number, f"cannot parse '{token}' in {name}")
            words, _ = self._statement(stream)
            if not words:
                self._fail(number, f"empty entry in {name}")
            handler(words, number)

    def _row(self, words, number):
        self._need_units(number)
        text = [w for w, _ in words]
        if len(text) < 5:
            self._fail(number, "cannot parse ROW")
        row = {"name": text[0], "site": text[1], "x": self._um(text[2], number),
               "y": self._um(text[3], number), "count": 1, "step": 0.0}
        if len(text) > 5:
            if len(text) < 10 or text[5] != "DO" or text[7] != "BY" or text[9] != "STEP":
                self._fail(number, "cannot parse ROW")
            row["count"] = int(text[6]) * int(text[8])
            row["step"] = self._um(text[10], number)
        self.rows.append(row)

    def _component(self, words, number):
        if len(words) < 2:
            self._fail(number, "cannot parse component")
        name, master = words[0][0], words[1][0]
        entry = {"master": master, "status": "UNPLACED", "x": None, "y": None,
                 "orient": None, "halo": None}
        position = 2
        while position < len(words):
            if words[position][0] != "+":
                self._fail(number, f"cannot parse '{words[position][0]}' in component {name}")
            key = words[position + 1][0] if position + 1 < len(words) else ""
            position += 2
            if key in ("PLACED", "FIXED", "COVER", "FIRM"):
                points, position = self._points(words, position, number)
                if len(points) != 1 or position >= len(words):
                    self._fail(number, f"cannot parse placement of {name}")
                entry["status"] = key
                entry["x"], entry["y"] = points[0]
                entry["orient"] = words[position][0]
                if entry["orient"] not in ORIENT_NAME:
                    self._fail(number, f"unknown orientation {entry['orient']}")
                position += 1
            elif key == "UNPLACED":
                entry["status"] = key
            elif key == "HALO":
                if position < len(words) and words[position][0] == "SOFT":
                    position += 1
                entry["halo"] = [self._um(words[position + i][0], number) for i in range(4)]
                position += 4
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                position += 1
            elif key == "ROUTEHALO":
                position += 3
            elif key == "PROPERTY":
                position += 2
            else:
                self._fail(number, f"cannot parse '+ {key}' in component {name}")
        self.components[name] = entry

    def _pin(self, words, number):
        name = words[0][0]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
        port = None
        position = 1
        while position < len(words):
            token = words[position][0]
            if token != "+":
                self._fail(number, f"cannot parse '{token}' in pin {name}")
            key = words[position + 1][0] if position + 1 < len(words) else ""
            position += 2
            if key == "NET":
                pin["net"] = words[position][0]
                position += 1
            elif key == "SPECIAL":
                pass
            elif key == "DIRECTION":
                pin["direction"] = words[position][0]
                position += 1
            elif key == "USE":
                pin["use"] = words[position][0]
                position += 1
            elif key == "PORT":
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
            elif key == "LAYER":
                if port is None:
                    port = {"shapes": [], "at": None}
                    pin["ports"].append(port)
                layer = words[position][0]
                position += 1
                while words[position][0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                points, position = self._points(words, position, number)
                if len(points) != 2:
                    self._fail(number, f"cannot parse the shape of pin {name}")
                port["shapes"].append((layer, points))
            elif key in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "at": None}
                    pin["ports"].append(port)
                points, position = self._points(words, position, number)
                if len(points) != 1:
                    self._fail(number, f"cannot parse placement of pin {name}")
                port["at"] = (points[0], words[position][0])
                position += 1
            elif key in ("ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                         "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA",
                         "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                         "ANTENNAPINMAXCUTCAR", "ANTENNAMODEL"):
                position += 1
                if position < len(words) and words[position][0] == "LAYER":
                    position += 2
            else:
                self._fail(number, f"cannot parse '+ {key}' in pin {name}")
        self.pins[name] = pin

    def _blockage(self, words, number):
        kind = words[0][0]
        position = 1
        layer = None
        if kind == "LAYER":
            layer = words[1][0]
            position = 2
        elif kind != "PLACEMENT":
            self._fail(number, f"cannot parse blockage '{kind}'")
        soft = False
        while position < len(words) and words[position][0] == "+":
            key = words[position + 1][0]
            position += 2
            if key == "SOFT":
                soft = True
            elif key == "PARTIAL":
                soft = True
                position += 1
            elif key in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET"):
                pass
            elif key in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                position += 1
            else:
                self._fail(number, f"cannot parse '+ {key}' in a blockage")
        while position < len(words):
            if words[position][0] != "RECT":
                self._fail(number, f"cannot parse '{words[position][0]}' in a blockage")
            points, position = self._points(words, position + 1, number)
            if len(points) != 2:
                self._fail(number, "cannot parse a blockage rectangle")
            box = Box(*points[0], *points[1])
            if layer:
                self.layer_blockages[layer].append(box)
            elif not soft:
                self.placement_blockages.append(box)

    def _net(self, words, number, special):
        name = words[0][0]
        connections = []
        position = 1
        while position < len(words) and words[position][0] == "(":
            if position + 3 >= len(words) or words[position + 3][0] != ")":
                self._fail(number, f"cannot parse a connection of net {name}")
            connections.append((words[position + 1][0], words[position + 2][0]))
            position += 4
        use = "SIGNAL"
        while position < len(words):
            if words[position][0] != "+":
                self._fail(number, f"cannot parse '{words[position][0]}' in net {name}")
            key = words[position + 1][0] if position + 1 < len(words) else ""
            position += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if key == "SHIELD":
                    position += 1
                position = self._wiring(words, position, number, name, special)
            elif key == "USE":
                use = words[position][0]
                position += 1
            elif key in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE",
                         "VOLTAGE", "FIXEDBUMP", "FREQUENCY", "SHIELDNET", "XTALK", "STYLE"):
                position += 1
            elif key == "PROPERTY":
                position += 2
            elif key in ("RECT", "POLYGON"):
                layer = words[position][0]
                position += 1
                while words[position][0] == "+":
                    position += 3
                points, position = self._points(words, position, number)
                self._add_shape(layer, Box(*points[0], *points[-1]), special)
            else:
                self._fail(number, f"cannot parse '+ {key}' in net {name}")
        if not special:
            self.nets[name] = {"connections": connections, "use": use}

    def _add_shape(self, layer, box, special):
        (self.special_shapes if special else self.net_shapes).append((layer, box))

    def _wiring(self, words, position, number, name, special):
        layer = None
        width = 0.0
        last = None
        while position < len(words):
            token = words[position][0]
            if token == "+":
                if words[position + 1][0] not in ("SHAPE", "STYLE", "MASK"):
                    return position
                position += 3
            elif token == "NEW" or layer is None:
                if token == "NEW":
                    position += 1
                layer = words[position][0]
                position += 1
                if special:
                    width = self._um(words[position][0], number)
                    position += 1
                self._add_layer(layer, special)
                last = None
            elif token in ("TAPER", "VIRTUAL"):
                position += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif token == "RECT":
                values = [self._um(words[position + i][0], number) for i in (2, 3, 4, 5)]
                if last is None:
                    self._fail(number, f"RECT before a point in net {name}")
                self._add_shape(layer, Box(last[0] + values[0], last[1] + values[1],
                                           last[0] + values[2], last[1] + values[3]), special)
                position += 7
            elif token == "(":
                point, extension, position = self._route_point(words, position, number, name, last)
                if last is not None:
                    self._add_shape(layer, self._segment(last, point, width, extension, special), special)
                last = point
            else:
                if last is None:
                    self._fail(number, f"via {token} before a point in net {name}")
                self._add_shape(layer, Box(last[0] - 0.001, last[1] - 0.001,
                                           last[0] + 0.001, last[1] + 0.001), special)
                position += 1
        return position

    def _route_point(self, words, position, number, name, last):
        x_text, y_text = words[position + 1][0], words[position + 2][0]
        close = position + 3
        extension = None
        if words[close][0] != ")":
            extension = self._um(words[close][0], number)
            close += 1
        if words[close][0] != ")" or (last is None and "*" in (x_text, y_text)):
            self._fail(number, f"cannot parse a point of net {name}")
        x = last[0] if x_text == "*" else self._um(x_text, number)
        y = last[1] if y_text == "*" else self._um(y_text, number)
        return (x, y), extension, close + 1

    @staticmethod
    def _segment(start, end, width, extension, special):
        half = width / 2
        grow = extension if extension is not None else (0.0 if special else half)
        along_x = start[1] == end[1]
        grow_x = grow if along_x else half
        grow_y = half if along_x else grow
        return Box(min(start[0], end[0]) - grow_x, min(start[1], end[1]) - grow_y,
                   max(start[0], end[0]) + grow_x, max(start[1], end[1]) + grow_y)

    def _add_layer(self, layer, special):
        if not special:
            self.net_layers.add(layer)

    def pin_boxes(self, name):
        boxes = []
        for port in self.pins[name]["ports"]:
            if port["at"] is None:
                raise CheckError(f"pin {name} is not placed")
            (x, y), orient = port["at"]
            for layer, ((x0, y0), (x1, y1)) in port["shapes"]:
                corners = [transform(x0, y0, orient), transform(x1, y1, orient)]
                boxes.append((layer, Box(x + corners[0][0], y + corners[0][1],
                                         x + corners[1][0], y + corners[1][1])))
        if not boxes:
            raise CheckError(f"pin {name} has no shape")
        return boxes


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


# Layout geometry

def component_box(design, masters, name):
    entry = design.components[name]
    master = masters.get(entry["master"])
    if master is None or master["size"] is None:
        raise CheckError(f"no LEF size for master {entry['master']} of {name}")
    if entry["x"] is None:
        raise CheckError(f"component {name} is not placed")
    width, height = master["size"]
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return Box(entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def is_macro(masters, master_name):
    master = masters.get(master_name)
    if master is None:
        raise CheckError(f"no LEF for master {master_name}")
    return (master["class"] or "").startswith("BLOCK")


def row_boxes(design, sites):
    boxes = []
    for row in design.rows:
        if row["site"] not in sites:
            raise CheckError(f"no LEF site {row['site']} for row {row['name']}")
        site_w, site_h = sites[row["site"]]
        step = row["step"] or site_w
        boxes.append(Box(row["x"], row["y"], row["x"] + step * (row["count"] - 1) + site_w,
                         row["y"] + site_h))
    if not boxes:
        raise CheckError("the DEF has no rows")
    return boxes


def bounding(boxes):
    return Box(min(b.x0 for b in boxes), min(b.y0 for b in boxes),
               max(b.x1 for b in boxes), max(b.y1 for b in boxes))


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, figure):
        status = "PASS" if passed else "FAIL"
        print(f"{status}  {name}: {figure}", flush=True)
        if not passed:
            self.failures += 1

    def detail(self, text):
        print(f"      {text}", flush=True)


# Checks

def check_aspect(level, design, report):
    ratio = design.die.width() / design.die.height()
    if level == "decode_part":
        long_side = max(ratio, 1 / ratio)
        report.result("aspect", long_side <= 1.5,
                      f"die {design.die.width():.2f} x {design.die.height():.2f} um, "
                      f"{long_side:.3f}:1 (at most 1.5)")
    else:
        report.result("aspect", 1.7 <= ratio <= 1.8,
                      f"box {design.die.width():.2f} x {design.die.height():.2f} um, "
                      f"{ratio:.3f}:1 (1.7 to 1.8)")


def top_geometry(design, masters):
    die = design.die
    notch = Box(die.x0 + 0.6 * die.width(), die.y0 + 0.5 * die.height(), die.x1, die.y1)
    partitions = [name for name, entry in design.components.items()
                  if is_macro(masters, entry["master"])]
    boxes = {name: component_box(design, masters, name) for name in partitions}
    middle = notch.y0
    bottom = sorted((n for n in partitions if boxes[n].centre()[1] < middle), key=lambda n: boxes[n].x0)
    top = sorted((n for n in partitions if boxes[n].centre()[1] >= middle), key=lambda n: boxes[n].x0)
    return notch, boxes, bottom, top


def check_top_macros(design, masters, report):
    notch, boxes, bottom, top = top_geometry(design, masters)
    report.result("partitions", len(bottom) == 5 and len(top) == 3,
                  f"{len(bottom)} in the bottom row, {len(top)} in the top row (5 and 3)")
    wrong = []
    for name in bottom:
        if design.components[name]["orient"] != "N":
            wrong.append(f"{name} {ORIENT_NAME[design.components[name]['orient']]} in the bottom row (R0)")
    for name in top:
        if design.components[name]["orient"] != "FS":
            wrong.append(f"{name} {ORIENT_NAME[design.components[name]['orient']]} in the top row (MX)")
    report.result("port edges", not wrong, "every partition's port edge faces the middle line"
                  if not wrong else f"{len(wrong)} partitions face away")
    for text in wrong:
        report.detail(text)
    widths = []
    for row in (bottom, top):
        for left, right in zip(row, row[1:]):
            widths.append((f"{left}-{right}", boxes[right].x0 - boxes[left].x1))
    if bottom and top:
        widths.append(("rows", min(boxes[n].y0 for n in top) - max(boxes[n].y1 for n in bottom)))
    widest = max((w for _, w in widths), default=0.0)
    report.result("channels", widths and widest <= MAX_CHANNEL + 0.001 and min(w for _, w in widths) > 0,
                  f"{len(widths)} channels, widest {widest:.3f} um (at most {MAX_CHANNEL:.0f})")
    for name, box in boxes.items():
        if box.overlap(notch) > 0:
            report.result("notch", False, f"{name} lies in the notch")
    return notch, boxes, bottom, top


def check_orientation(level, design, masters, report):
    allowed = MACRO_ORIENT[level]
    macros = [n for n, e in design.components.items() if is_macro(masters, e["master"])]
    wrong = [n for n in macros if design.components[n]["orient"] not in allowed]
    names = "/".join(ORIENT_NAME[o] for o in sorted(allowed, reverse=True))
    report.result("macro orientation", macros and not wrong,
                  f"{len(macros)} macros, {len(wrong)} not {names}")
    for name in wrong:
        report.detail(f"{name} is {ORIENT_NAME[design.components[name]['orient']]}")
    unplaced = [n for n in macros if design.components[n]["status"] not in ("FIXED", "FIRM", "PLACED")]
    if unplaced:
        report.result("macro placement", False, f"{len(unplaced)} macros unplaced")


def check_keepouts(design, masters, settings, report, notch=None):
    halo = [float(v) for v in settings.get("macro_halo", "").split()]
    if len(halo) == 1:
        halo *= 2
    macros = {}
    cells = {}
    for name, entry in design.components.items():
        box = component_box(design, masters, name)
        (macros if is_macro(masters, entry["master"]) else cells)[name] = box
    keepouts = []
    bare = []
    for macro, box in macros.items():
        zones = [b for b in design.placement_blockages if b.covers(box) and b.area() > box.area()]
        if halo:
            zones.append(box.grown(halo[0] - 0.001, halo[1] - 0.001))
        own = design.components[macro]["halo"]
        if own and max(own) > 0:
            zones.append(Box(box.x0 - own[0], box.y0 - own[1], box.x1 + own[2], box.y1 + own[3]))
        if not zones:
            bare.append(macro)
        keepouts += [(macro, zone) for zone in zones]
    inside = []
    for cell, cell_box in cells.items():
        for macro, zone in keepouts:
            if zone.overlap(cell_box) > 0:
                inside.append(f"{cell} within the keep-out of {macro}")
                break
    source = f"halo {halo[0]} x {halo[1]} um" if halo else "placement blockages"
    report.result("macro halos", macros and not bare and not inside,
                  f"{len(macros)} macros with keep-outs ({source}), {len(bare)} without, "
                  f"{len(inside)} of {len(cells)} cells inside")
    for text in [f"{m} has no halo or blockage" for m in bare] + inside[:10]:
        report.detail(text)
    if notch is None:
        return
    found = []
    for name, box in list(cells.items()) + list(macros.items()):
        if box.overlap(notch) > 0:
            found.append(f"cell {name}")
    for layer, box in design.special_shapes + design.net_shapes:
        if box.overlap(notch) > 0:
            found.append(f"wire on {layer} at {box}")
    for name in design.pins:
        for layer, box in design.pin_boxes(name):
            if box.overlap(notch) > 0:
                found.append(f"pin {name}")
    report.result("notch", not found, f"{len(found)} cells, wires or pins in the notch {notch}")
    for text in found[:10]:
        report.detail(text)
    covered = any(b.covers(notch) for b in design.placement_blockages)
    report.result("notch placement blockage", covered,
                  "a hard placement blockage covers the notch" if covered else "no blockage covers the notch")
    routing_layers = sorted(design.track_layers, key=lambda name: (layer_index(name) or 99, name))
    open_layers = [layer for layer in routing_layers
                   if not any(b.covers(notch) for b in design.layer_blockages.get(layer, []))]
    report.result("notch obstructions", not open_layers,
                  f"{len(routing_layers) - len(open_layers)} of {len(routing_layers)} layers blocked"
                  + (f", open: {' '.join(open_layers)}" if open_layers else ""))


def check_utilization(level, design, masters, sites, report, notch=None):
    # Rows are cut around macros, so the core is the box of the rows and the macros
    rows = row_boxes(design, sites)
    macros = [component_box(design, masters, name) for name, entry in design.components.items()
              if is_macro(masters, entry["master"])]
    core = bounding(rows + macros)
    core_area = core.area() - (core.overlap(notch) if notch else 0.0)
    macro_area = 0.0
    cell_area = 0.0
    for name, entry in design.components.items():
        area = component_box(design, masters, name).area()
        if is_macro(masters, entry["master"]):
            macro_area += area
        else:
            cell_area += area
    utilization = 100.0 * (macro_area + cell_area) / core_area
    if level == "decode_part":
        low, high = PARTITION_UTILIZATION
        report.result("utilization", low <= utilization <= high,
                      f"{utilization:.1f}% of {core_area:.0f} um2 (macros {100 * macro_area / core_area:.1f}%, "
                      f"cells {100 * cell_area / core_area:.1f}%; placed band {low:.0f} to {high:.0f}%)")
    else:
        report.result("utilization", True,
                      f"{utilization:.1f}% of the L's core of {core_area:.0f} um2 "
                      f"(partitions {100 * macro_area / core_area:.1f}%, top cells {cell_area:.0f} um2)")
    return rows, core


def top_regions(core, notch, boxes, bottom, top):
    bottom_top = max(boxes[n].y1 for n in bottom)
    top_bottom = min(boxes[n].y0 for n in top)
    middle_west = (core.x0 + notch.x0) / 2
    west = min(boxes[n].x0 for n in bottom + top)
    regions = [
        ("middle channel, west half", [Box(core.x0, bottom_top, middle_west, top_bottom)]),
        ("middle channel, east half", [Box(middle_west, bottom_top, notch.x0, top_bottom)]),
        ("band under the notch", [Box(notch.x0, bottom_top, core.x1, notch.y0)]),
    ]
    for index, (left, right) in enumerate(zip(bottom, bottom[1:]), 1):
        regions.append((f"bottom channel {index}-{index + 1}",
                        [Box(boxes[left].x1, core.y0, boxes[right].x0, bottom_top)]))
    for index, (left, right) in enumerate(zip(top, top[1:]), 1):
        regions.append((f"top channel {index}-{index + 1}",
                        [Box(boxes[left].x1, top_bottom, boxes[right].x0, core.y1)]))
    regions += [
        ("channel beside the notch", [Box(boxes[top[-1]].x1, top_bottom, notch.x0, core.y1)]),
        ("west strip, south", [Box(core.x0, core.y0, west, bottom_top)]),
        ("west strip, north", [Box(core.x0, top_bottom, west, core.y1)]),
        ("east strip", [Box(boxes[bottom[-1]].x1, core.y0, core.x1, bottom_top)]),
        ("south margin", [Box(boxes[n].x0, core.y0, boxes[n].x1, boxes[n].y0) for n in bottom]),
        ("north margin", [Box(boxes[n].x0, boxes[n].y1, boxes[n].x1, core.y1) for n in top]),
    ]
    kept = []
    for name, parts in regions:
        parts = [box for box in parts if box.width() > 0.5 and box.height() > 0.5]
        if parts:
            kept.append((name, parts))
    return kept


def check_top_density(design, masters, rows, core, notch, boxes, bottom, top, report):
    if len(bottom) != 5 or len(top) != 3:
        report.result("channel density", False, "cannot find the channels without 5 + 3 partitions")
        return
    regions = top_regions(core, notch, boxes, bottom, top)
    cell_area = [0.0] * len(regions)
    outside = 0
    for name, entry in design.components.items():
        if is_macro(masters, entry["master"]):
            continue
        box = component_box(design, masters, name)
        x, y = box.centre()
        for index, (_, parts) in enumerate(regions):
            if any(part.contains_point(x, y) for part in parts):
                cell_area[index] += box.area()
                break
        else:
            outside += 1
    worst = 0.0
    lines = []
    for index, (name, parts) in enumerate(regions):
        free = sum(part.overlap(row) for part in parts for row in rows)
        density = 100.0 * cell_area[index] / free if free > 0 else 0.0
        worst = max(worst, density)
        lines.append(f"{name:28s} {cell_area[index]:9.1f} um2 of {free:9.1f} um2  {density:5.1f}%")
    report.result("channel density", worst <= TOP_REGION_DENSITY and outside == 0,
                  f"worst region {worst:.1f}% (at most {TOP_REGION_DENSITY:.0f}%), "
                  f"{outside} cells outside every region")
    for text in lines:
        report.detail(text)


def check_pins(level, design, settings, settings_path, report, top_layout=None):
    die = design.die
    wrong = []
    counted = 0
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        boxes = [box for _, box in design.pin_boxes(name)]
        if level == "decode_part":
            if not all(abs(box.y1 - die.y1) < 0.002 for box in boxes):
                wrong.append(f"{name} is not on the north edge")
            continue
        notch, partition_boxes, bottom, _ = top_layout
        base = re.sub(r"\[\d+\]$", "", name)
        if base.startswith(("s_axis_", "scan_")) or base == "rst_n":
            span = float(setting(settings, "west_pin_span", settings_path))
            ok = all(abs(b.x0 - die.x0) < 0.002 and abs(b.centre()[1] - notch.y0) <= span / 2 + 0.5
                     for b in boxes)
            if not ok:
                wrong.append(f"{name} is not on the west edge within {span / 2:.0f} um of the middle line")
        elif base == "clk":
            middle = partition_boxes[bottom[len(bottom) // 2]] if bottom else None
            ok = middle and all(abs(b.y0 - die.y0) < 0.002 and middle.x0 <= b.centre()[0] <= middle.x1
                                for b in boxes)
            if not ok:
                wrong.append(f"{name} is not on the south edge under the middle partition")
        elif base.startswith(("tbuf_", "cpl_")):
            ok = all(notch.y0 - 1.0 <= b.y1 <= notch.y0 and notch.x0 <= b.x0 and b.x1 <= notch.x1
                     for b in boxes)
            if not ok:
                wrong.append(f"{name} is not on the notch's inner edge")
        else:
            wrong.append(f"{name} has no side in the plan")
    sides = "north edge" if level == "decode_part" else "west edge, south edge and notch"
    report.result("pin sides", counted > 0 and not wrong,
                  f"{counted} signal pins, {len(wrong)} off their side ({sides})")
    for text in wrong[:10]:
        report.detail(text)


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def check_layers(level, design, settings, settings_path, report):
    cap = SIGNAL_LAYER[level]
    configured = setting(settings, "max_routing_layer", settings_path)
    report.result("routing layer setting", configured == cap,
                  f"max_routing_layer is {configured} (signals up to {cap})")
    high = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, _ in design.pin_boxes(name):
            if (layer_index(layer) or 0) > layer_index(cap):
                high.append(f"pin {name} on {layer}")
    for layer in sorted(design.net_layers):
        if (layer_index(layer) or 0) > layer_index(cap):
            high.append(f"signal wiring on {layer}")
    report.result("signal layers", not high, f"{len(high)} pins or wires above {cap}")
    for text in high[:10]:
        report.detail(text)


def check_scan(design, report):
    sinks = defaultdict(list)
    pin_net = {}
    for net, entry in design.nets.items():
        for inst, pin in entry["connections"]:
            sinks[net].append((inst, pin))
            pin_net[(inst, pin)] = net
    masters = {name: entry["master"] for name, entry in design.components.items()}

    def flop_output(inst):
        for pin in ("QN", "Q"):
            if (inst, pin) in pin_net:
                return pin_net[(inst, pin)]
        return None

    def reach(net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = masters.get(inst, "")
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((inst, pin))
                elif PASS_CELL.match(master) and pin == "A" and (inst, "Y") in pin_net:
                    stack.append(pin_net[(inst, "Y")])
        return found, seen

    enable_nets = set()
    enable_net = design.pins.get("scan_en", {}).get("net")
    if enable_net:
        _, enable_nets = reach(enable_net)
    used = set()
    chains = 0
    ends = set()
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        if port not in design.pins:
            report.result(f"scan chain {index}", False, f"no port {port}")
            continue
        net = design.pins[port]["net"]
        length = 0
        problem = None
        end = None
        while problem is None and end is None:
            found, _ = reach(net)
            if len(found) != 1:
                problem = f"{len(found)} scan inputs follow after {length} flops"
                break
            inst, pin = found[0]
            if inst == "PIN":
                end = pin
                break
            if inst in used:
                problem = f"{inst} is reached twice"
                break
            used.add(inst)
            length += 1
            if pin_net.get((inst, "SE")) not in enable_nets:
                problem = f"{inst} has its scan enable off scan_en"
                break
            net = flop_output(inst)
            if net is None:
                problem = f"{inst} drives no net"
        if end in ends:
            problem = f"{end} ends two chains"
        if problem is None and length == 0:
            problem = "no scan flop"
        if problem is None:
            chains += 1
            ends.add(end)
        report.result(f"scan chain {index}", problem is None,
                      f"{port} to {end} through {length} scan flops" if problem is None
                      else f"{port}: {problem}")
    flops = sum(1 for m in masters.values() if SCAN_FLOP.match(m))
    report.result("scan chains", chains == CHAINS,
                  f"{chains} of {CHAINS} chains stitched, {len(used)} of {flops} scan flops on them")


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against the floorplan and scan plan.")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    report = Report()
    try:
        print(f"checking {args.def_path} as {args.level}", flush=True)
        settings = read_settings(args.settings)
        masters, sites = read_lef(args.lef)
        design = Def(args.def_path)
        print(f"read {len(design.components)} components, {len(design.pins)} pins, "
              f"{len(design.nets)} nets", flush=True)
        check_aspect(args.level, design, report)
        check_orientation(args.level, design, masters, report)
        layout = None
        notch = None
        if args.level == "feeder_top":
            layout = check_top_macros(design, masters, report)
            notch = layout[0]
        rows, core = check_utilization(args.level, design, masters, sites, report, notch)
        if layout:
            check_top_density(design, masters, rows, core, *layout, report)
        check_keepouts(design, masters, settings, report, notch)
        check_pins(args.level, design, settings, args.settings, report, layout)
        check_layers(args.level, design, settings, args.settings, report)
        check_scan(design, report)
    except CheckError as error:
        print(f"FAIL  {error}", flush=True)
        return 2
    print(f"{report.failures} checks failed" if report.failures else "all floorplan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

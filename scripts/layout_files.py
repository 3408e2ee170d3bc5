# LEF and DEF reading for the own checks

import os

from own_check import CheckFailed

# Cells that carry no logic
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None

    def area(self):
        return self.width * self.height

    def is_block(self):
        return self.kind.startswith(("BLOCK", "RING", "PAD"))

    def is_filler(self):
        return self.kind == "CORE SPACER"

    def is_tap(self):
        return self.kind == "CORE WELLTAP" or self.kind.startswith("ENDCAP")

    def is_logic(self):
        return not self.is_block() and not self.kind.startswith(PHYSICAL_CLASSES)


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.x1 = min(x0, x1), max(x0, x1)
        self.y0, self.y1 = min(y0, y1), max(y0, y1)

    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0)

    def overlap(self, other):
        width = min(self.x1, other.x1) - max(self.x0, other.x0)
        height = min(self.y1, other.y1) - max(self.y0, other.y0)
        return width * height if width > 0 and height > 0 else 0.0

    def union(self, other):
        return Box(min(self.x0, other.x0), min(self.y0, other.y0), max(self.x1, other.x1), max(self.y1, other.y1))

    def __str__(self):
        return f"({self.x0:.3f} {self.y0:.3f}) to ({self.x1:.3f} {self.y1:.3f})"


# LEF

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckFailed(f"LEF file {path} is missing")
        current = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and current is None:
                    current = Master(words[1])
                    target = masters if words[0] == "MACRO" else sites
                    target[words[1]] = current
                elif current and words[0] == "END" and words[1:] == [current.name]:
                    if current.width is None:
                        raise CheckFailed(f"{path}:{number}: {current.name} has no SIZE")
                    current = None
                elif current and words[0] == "CLASS":
                    current.kind = " ".join(words[1:])
                elif current and words[0] == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise CheckFailed(f"{path}:{number}: cannot parse '{line.strip()}'")
                    current.width, current.height = float(words[1]), float(words[3])
    for master in masters.values():
        if master.kind is None:
            raise CheckFailed(f"LEF macro {master.name} has no CLASS")
    return masters, sites


# DEF

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None


class Row:
    def __init__(self, site, x, y, count_x, count_y):
        self.site = site
        self.x, self.y = x, y
        self.count_x, self.count_y = count_x, count_y


class Design:
    SIMPLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID",
              "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = []
        self.rows = []
        self.components = {}
        self.blockages = []
        self.sections = set()
        if not os.path.isfile(path):
            raise CheckFailed(f"DEF file {path} is missing")
        with open(path) as handle:
            self.tokens = [word for line in handle for word in line.split("#")[0].split()]
        self.position = 0
        self._read()
        del self.tokens
        if self.units is None or len(self.die) < 2 or "COMPONENTS" not in self.sections:
            raise CheckFailed(f"{path} lacks UNITS, DIEAREA or COMPONENTS; is it cut short?")

    def _fail(self, text):
        raise CheckFailed(f"{self.path}: {text} (token {self.position})")

    def _next(self):
        if self.position >= len(self.tokens):
            self._fail("ends before END DESIGN")
        word = self.tokens[self.position]
        self.position += 1
        return word

    def _statement(self):
        words = []
        while True:
            word = self._next()
            if word == ";":
                return words
            if word.endswith(";") and not word.startswith('"'):
                words.append(word[:-1])
                return words
            words.append(word)

    def _points(self, words, start):
        points = []
        index = start
        while index + 3 < len(words) and words[index] == "(":
            if words[index + 3] != ")":
                self._fail(f"cannot parse a point in '{' '.join(words[:8])}'")
            points.append((words[index + 1], words[index + 2]))
            index += 4
        return points, index

    def _microns(self, value):
        return int(value) / self.units

    def _read(self):
        while True:
            word = self._next()
            if word == "END":
                if self._next() == "DESIGN":
                    return
                self._fail("END outside a section")
            elif word == "UNITS":
                words = self._statement()
                if words[:2] != ["DISTANCE", "MICRONS"] or len(words) != 3:
                    self._fail(f"cannot parse UNITS {' '.join(words)}")
                self.units = int(words[2])
            elif word == "DIEAREA":
                points, _ = self._points(self._statement(), 0)
                self.die = [(self._microns(x), self._microns(y)) for x, y in points]
            elif word == "ROW":
                self._row(self._statement())
            elif word == "COMPONENTS":
                self._section(word, self._component)
            elif word == "BLOCKAGES":
                self._section(word, self._blockage)
            elif word in self.SIMPLE:
                self._statement()
            else:
                self._section(word, None)

    def _section(self, name, handler):
        self.sections.add(name)
        if name != "PROPERTYDEFINITIONS":
            self._statement()
        while True:
            if self.tokens[self.position:self.position + 2] == ["END", name]:
                self.position += 2
                return
            words = self._statement()
            if handler and words:
                handler(words)

    def _row(self, words):
        if len(words) < 5:
            self._fail(f"cannot parse ROW {' '.join(words)}")
        count_x = count_y = 1
        if "DO" in words:
            index = words.index("DO")
            count_x, count_y = int(words[index + 1]), int(words[index + 3])
        self.rows.append(Row(words[1], self._microns(words[2]), self._microns(words[3]), count_x, count_y))

    def _component(self, words):
        if words[0] != "-" or len(words) < 3:
            self._fail(f"cannot parse component '{' '.join(words[:6])}'")
        component = Component(words[1], words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                points, _ = self._points(words, index + 1)
                if not points:
                    self._fail(f"component {words[1]} has no location")
                component.status = word
                component.x, component.y = self._microns(points[0][0]), self._microns(points[0][1])
        self.components[component.name] = component

    def _blockage(self, words):
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        index = 0
        while index < len(words):
            if words[index] == "RECT":
                points, index = self._points(words, index + 1)
                if len(points) != 2:
                    self._fail("cannot parse a blockage RECT")
                (x0, y0), (x1, y1) = points
                self.blockages.append((layer, Box(self._microns(x0), self._microns(y0),
                                                  self._microns(x1), self._microns(y1))))
            else:
                index += 1


def die_area(design):
    points = design.die
    if len(points) == 2:
        return Box(*points[0], *points[1]).area()
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def die_box(design):
    xs = [x for x, _ in design.die]
    ys = [y for _, y in design.die]
    return Box(min(xs), min(ys), max(xs), max(ys))


# Look up each component's master, and fail on one that no LEF gives
def component_masters(design, masters):
    missing = sorted({component.master for component in design.components.values()
                      if component.master not in masters})
    if missing:
        raise CheckFailed(f"no LEF for {len(missing)} masters of {design.path}: {', '.join(missing[:5])}")
    return [(component, masters[component.master]) for component in design.components.values()]


def component_box(component, master):
    if component.x is None:
        raise CheckFailed(f"component {component.name} is not placed")
    return Box(component.x, component.y, component.x + master.width, component.y + master.height)

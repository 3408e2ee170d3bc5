# Structural Verilog reading for the own checks

import os
import re

from own_check import CheckFailed

TOKEN = re.compile(r"""
    \\\S+
  | [A-Za-z_][A-Za-z0-9_$]*
  | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+
  | \d+
  | \S
""", re.VERBOSE)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.DOTALL)
DIRECTIONS = ("input", "output", "inout")


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        return bus_bits(port, self.ranges.get(port))


def bus_bits(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        number = int(digits)
        bits = bin(number)[2:]
    else:
        bits = "".join(format(int(digit, 16), f"0{per_digit}b") if digit not in "xXzZ?" else digit * per_digit
                       for digit in digits)
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.modules = {}

    def fail(self, text):
        context = " ".join(self.tokens[max(0, self.position - 6):self.position + 4])
        raise CheckFailed(f"{self.path}: {text} near '{context}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("the file ends early")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        return token

    def read(self):
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                self.fail(f"expected 'module', found '{token}'")
            self.module()
        return self.modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token in DIRECTIONS:
                    self.fail("ANSI port lists are not read")
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in DIRECTIONS or token in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("an assign joins nets of different widths")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)
        self.modules[module.name] = module

    def span(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self, module, kind):
        span = self.span() if self.peek() == "[" else None
        while True:
            name = self.take()
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if span is not None:
                module.ranges[name] = span
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"cannot read the declaration of {name}")

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail("cannot read a concatenation")
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                return bus_bits(token, (high, low))
            self.take("]")
            return [f"{token}[{high}]"]
        return bus_bits(token, module.ranges.get(token))

    def instance(self, module, master):
        if self.peek() == "#":
            self.fail(f"parameters on {master} are not read")
        instance = Instance(master, self.take())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckFailed(f"netlist {path} is missing")
        for name, module in Reader(path).read().items():
            if name in modules:
                raise CheckFailed(f"module {name} is defined twice")
            modules[name] = module
    return modules

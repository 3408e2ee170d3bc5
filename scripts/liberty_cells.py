# Liberty cell functions and simulation models for the own checks

import gzip
import itertools
import os
import re

from own_check import CheckFailed

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
PIN_ATTRIBUTES = {"direction", "function", "state_function", "clock_gate_enable_pin", "clock_gate_test_pin",
                  "clock_gate_clock_pin", "clock_gate_out_pin", "three_state"}
STATE_ATTRIBUTES = {"next_state", "clocked_on", "clear", "preset", "data_in", "enable"}
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


# Boolean functions

def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckFailed(f"cannot parse the Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    parser = FunctionParser(tokens, text)
    tree = parser.either()
    if parser.position != len(tokens):
        raise CheckFailed(f"cannot parse the Liberty function '{text}'")
    return tree


class FunctionParser:
    def __init__(self, tokens, text):
        self.tokens = tokens
        self.text = text
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise CheckFailed(f"the Liberty function '{self.text}' ends early")
        self.position += 1
        return token

    def either(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive(self):
        terms = [self.both()]
        while self.peek() == "^":
            self.take()
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    # A space between two operands is an AND, as an explicit * or & is
    def both(self):
        terms = [self.unary()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", "^", ")", "'"):
                break
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.unary())
        token = self.take()
        if token == "(":
            tree = self.either()
            if self.take() != ")":
                raise CheckFailed(f"unbalanced brackets in the Liberty function '{self.text}'")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            tree = ("var", token)
        else:
            raise CheckFailed(f"unexpected '{token}' in the Liberty function '{self.text}'")
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree


def to_verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(to_verilog(term) for term in tree[1]) + ")"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(term) for term in tree[1]))


# Cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.order = []
        self.states = []
        self.clock_gate = None
        self.statetable = False

    def inputs(self):
        return [pin for pin in self.order if self.pins[pin].get("direction") == "input"]

    def outputs(self):
        return [pin for pin in self.order if self.pins[pin].get("direction") == "output"]

    # Return the inversion (0 or 1) from the one input to the one output, or None for any other cell
    def buffer_polarity(self):
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.states or self.clock_gate:
            return None
        function = self.pins[outputs[0]].get("function")
        if function is None:
            return None
        tree = parse_function(function)
        values = [evaluate(tree, {inputs[0]: level}) for level in (0, 1)]
        if values == [0, 1]:
            return 0
        if values == [1, 0]:
            return 1
        return None

    # Return the data input and the inversion from it to the output when shifting, or None
    # A scan flop follows SI with its enable at 1; a plain flop follows D.
    def shift_polarity(self, output, fixed):
        if len(self.states) != 1 or self.states[0]["kind"] != "ff":
            return None
        state = self.states[0]
        data = "SI" if "SI" in self.pins and "SE" in self.pins else "D" if "D" in self.pins else None
        if data is None or "next_state" not in state:
            return None
        next_state = parse_function(state["next_state"])
        clock_pins = variables(parse_function(state["clocked_on"]))
        others = [pin for pin in self.inputs() if pin != data and pin not in clock_pins and pin not in fixed]
        follows = set()
        for levels in itertools.product((0, 1), repeat=len(others)):
            values = dict(zip(others, levels))
            values.update({pin: fixed[pin] for pin in fixed if pin in self.pins})
            values.update({pin: 0 for pin in clock_pins})
            follows.add(tuple(evaluate(next_state, dict(values, **{data: level})) for level in (0, 1)))
        if len(follows) != 1 or list(follows)[0] not in ((0, 1), (1, 0)):
            return None
        state_inversion = 0 if list(follows)[0] == (0, 1) else 1
        function = self.pins[output].get("function")
        if function is None:
            return None
        tree = parse_function(function)
        first, second = state["variables"]
        if variables(tree) - {first, second}:
            return None
        values = [evaluate(tree, {first: level, second: 1 - level}) for level in (0, 1)]
        if values not in ([0, 1], [1, 0]):
            return None
        return data, state_inversion ^ (0 if values == [0, 1] else 1)


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckFailed(f"Liberty file {path} is missing")
        stack = []
        cell = None
        target = None
        with open_liberty(path) as handle:
            for line in handle:
                opened = line.count("{")
                closed = line.count("}")
                if opened:
                    match = GROUP.match(line)
                    kind, argument = (match.group(1), match.group(2).strip('"')) if match else ("", "")
                    depth = len(stack)
                    if depth == 1 and kind == "cell":
                        cell = Cell(argument) if argument in wanted and argument not in cells else None
                        target = None
                    elif cell and depth == 2 and kind == "pin":
                        cell.pins[argument] = {}
                        cell.order.append(argument)
                        target = cell.pins[argument]
                    elif cell and depth == 2 and kind in ("ff", "latch"):
                        names = [name.strip() for name in argument.split(",")]
                        target = {"kind": kind, "variables": names}
                        cell.states.append(target)
                    elif cell and depth == 2 and kind == "statetable":
                        cell.statetable = True
                    stack.extend([kind] * opened)
                elif cell and target is not None and len(stack) == 3:
                    match = ATTRIBUTE.match(line)
                    if match and (match.group(1) in PIN_ATTRIBUTES or match.group(1) in STATE_ATTRIBUTES):
                        target[match.group(1)] = match.group(2)
                elif cell and len(stack) == 2:
                    match = ATTRIBUTE.match(line)
                    if match and match.group(1) == "clock_gating_integrated_cell":
                        cell.clock_gate = match.group(2)
                for _ in range(closed):
                    if not stack:
                        raise CheckFailed(f"{path}: unbalanced braces")
                    stack.pop()
                    if len(stack) == 2:
                        target = None
                    elif len(stack) == 1 and cell:
                        cells[cell.name] = cell
                        cell = None
        if stack:
            raise CheckFailed(f"{path} ends inside a group; is it cut short?")
    return cells


# Models

def model_text(cell):
    pins = [pin for pin in cell.order if cell.pins[pin].get("direction") in ("input", "output", "inout")]
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"    {cell.pins[pin]['direction']} {pin};")

    # Integrated clock gate
    if cell.clock_gate:
        if cell.clock_gate not in ("latch_posedge", "latch_posedge_precontrol"):
            raise CheckFailed(f"{cell.name} is a clock gate of kind {cell.clock_gate}, which has no model here")
        role = {key: [pin for pin in pins if cell.pins[pin].get(key) == "true"]
                for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                            "clock_gate_out_pin")}
        if len(role["clock_gate_clock_pin"]) != 1 or len(role["clock_gate_out_pin"]) != 1:
            raise CheckFailed(f"{cell.name} names no single clock and output pin")
        clock = role["clock_gate_clock_pin"][0]
        enables = " | ".join(role["clock_gate_enable_pin"] + role["clock_gate_test_pin"])
        lines += ["    reg enable_latched;",
                  f"    always @* if (!{clock}) enable_latched = {enables};",
                  f"    assign {role['clock_gate_out_pin'][0]} = {clock} & enable_latched;",
                  "endmodule", ""]
        return "\n".join(lines)
    if cell.statetable:
        raise CheckFailed(f"{cell.name} is described by a state table, which has no model here")

    # Flops and latches
    for index, state in enumerate(cell.states):
        first, second = state["variables"]
        lines += [f"    reg {first};", f"    wire {second} = ~{first};"]
        if state["kind"] == "ff":
            clock = f"clocked_on_{index}"
            lines.append(f"    wire {clock} = {to_verilog(parse_function(state['clocked_on']))};")
            events = [f"posedge {clock}"]
            body = f"{first} <= {to_verilog(parse_function(state['next_state']))};"
            for key, level in (("preset", 1), ("clear", 0)):
                if key in state:
                    lines.append(f"    wire {key}_{index} = {to_verilog(parse_function(state[key]))};")
                    events.append(f"posedge {key}_{index}")
                    body = f"if ({key}_{index}) {first} <= 1'b{level}; else {body}"
            lines.append(f"    always @({' or '.join(events)}) {body}")
        else:
            enable = to_verilog(parse_function(state["enable"]))
            data = to_verilog(parse_function(state["data_in"]))
            lines.append(f"    always @* if ({enable}) {first} = {data};")

    # Outputs
    for pin in cell.outputs():
        function = cell.pins[pin].get("function")
        if function is None:
            raise CheckFailed(f"output {pin} of {cell.name} has no function")
        if "three_state" in cell.pins[pin]:
            raise CheckFailed(f"output {pin} of {cell.name} is three-state, which has no model here")
        lines.append(f"    assign {pin} = {to_verilog(parse_function(function))};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def empty_model(name):
    return f"module {name} ();\nendmodule\n"

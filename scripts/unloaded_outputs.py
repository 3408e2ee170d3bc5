#!/usr/bin/env python3
# Cell outputs without a load

import argparse
import fnmatch
import re

import netlist_files
from own_check import Check

check = Check("unloaded_outputs")

CONSTANT = re.compile(r"^1'b[01xz]$")


# Read the pin directions of every macro in the LEF files
def read_directions(paths):
    directions = {}
    for path in paths:
        check.need_file(path, "LEF")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent.get(net, net), root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Keep a constant as the name of the set
            if CONSTANT.match(second):
                first, second = second, first
            self.parent[second] = first


# Flatten the hierarchy, joining each port of a held module to the net that its parent connects
class Flattener:
    def __init__(self, modules, directions, boundaries):
        self.modules = modules
        self.directions = directions
        self.boundaries = boundaries
        self.nets = Nets()
        self.drivers = []
        self.loads = []
        self.open_outputs = []

    def net_name(self, prefix, bit):
        return bit if CONSTANT.match(bit) else prefix + bit

    def expand(self, name, prefix):
        module = self.modules[name]
        for left, right in module.assigns:
            self.nets.join(self.net_name(prefix, left), self.net_name(prefix, right))
        for instance in module.instances:
            path = prefix + instance.name.lstrip("\\")
            if instance.master in self.modules and instance.master not in self.boundaries:
                self.expand_child(instance, prefix, path)
            else:
                self.connect_leaf(instance, prefix, path)

    def expand_child(self, instance, prefix, path):
        child = self.modules[instance.master]
        for port in child.ports:
            bits = child.port_bits(port)
            connected = instance.pins.get(port, [])
            for index, bit in enumerate(bits):
                inner = f"{path}/{bit}"
                if index < len(connected):
                    self.nets.join(self.net_name(prefix, connected[index]), inner)
        self.expand(instance.master, path + "/")

    def leaf_pins(self, instance):
        if instance.master in self.boundaries:
            child = self.modules[instance.master]
            pins = {}
            for port in child.ports:
                for bit in child.port_bits(port):
                    pins[bit] = child.directions[port]
            return pins
        if instance.master not in self.directions:
            check.fail(f"no LEF or netlist defines {instance.master} ({instance.name})")
        return self.directions[instance.master]

    def connect_leaf(self, instance, prefix, path):
        pins = self.leaf_pins(instance)
        connected = {}
        for pin, bits in instance.pins.items():
            names = [pin] if len(bits) == 1 and pin in pins else [f"{pin}[{index}]" for index in
                                                                   range(len(bits) - 1, -1, -1)]
            for name, bit in zip(names, bits):
                connected[name] = self.net_name(prefix, bit)
        for pin, direction in pins.items():
            if direction == "output":
                if pin in connected:
                    self.drivers.append((path, instance.master, pin, connected[pin]))
                else:
                    self.open_outputs.append((path, instance.master, pin))
            elif direction in ("input", "inout") and pin in connected:
                self.loads.append(connected[pin])


# Read INSTANCE/PIN=HIGH:LOW,... into the set of bit names that it allows
def allowed_bits(entries):
    names = set()
    for entry in entries:
        if "=" not in entry:
            check.fail(f"cannot read the allowed bits '{entry}'")
        name, ranges = entry.split("=", 1)
        for span in ranges.split(","):
            high, _, low = span.partition(":")
            high, low = int(high), int(low or high)
            names.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
    return names


def main():
    parser = argparse.ArgumentParser(description="List every cell or macro output whose net has no load, "
                                                 "through the hierarchy of a netlist.")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists of the top and the modules it holds")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--boundary", nargs="*", default=[], help="modules taken as black boxes")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--allow-pins", nargs="*", default=[],
                        help="MASTER/PIN patterns whose outputs may stay without a load")
    parser.add_argument("--allow-bits", nargs="*", default=[],
                        help="INSTANCE/PIN=HIGH:LOW,... bits of macro outputs that may stay without a load")
    parser.add_argument("--list", help="file that takes every unloaded output")
    options = parser.parse_args()

    # Read the views
    directions = read_directions(options.lef)
    for path in options.netlist:
        check.need_file(path, "netlist")
    modules = netlist_files.read_netlists(options.netlist)
    if options.top not in modules:
        check.fail(f"no netlist defines the top module {options.top}")
    for boundary in options.boundary:
        if boundary not in modules:
            check.fail(f"no netlist defines the black box {boundary}")
    bits = allowed_bits(options.allow_bits)

    # Flatten and join
    flat = Flattener(modules, directions, set(options.boundary))
    flat.expand(options.top, "")
    top = modules[options.top]
    loaded = set(flat.nets.find(net) for net in flat.loads)
    for port in top.ports:
        if top.directions.get(port) == "output":
            loaded.update(flat.nets.find(bit) for bit in top.port_bits(port))
    check.say(f"{len(flat.drivers)} connected outputs, {len(flat.open_outputs)} outputs left open")
    if not flat.drivers:
        check.fail(f"{options.top} has no cell outputs to judge")

    # Sort the unloaded outputs into those allowed and the misses
    unloaded = [(path, master, pin) for path, master, pin, net in flat.drivers
                if flat.nets.find(net) not in loaded]
    unloaded += flat.open_outputs
    misses = []
    groups = {}
    for path, master, pin in sorted(unloaded):
        name = f"{path}/{pin}"
        allowed = name in bits or any(fnmatch.fnmatchcase(f"{master}/{pin}", pattern)
                                      for pattern in options.allow_pins)
        key = ("allowed" if allowed else "unloaded", master, re.sub(r"\[\d+\]$", "", pin))
        groups.setdefault(key, []).append(name)
        if not allowed:
            misses.append(f"{name} ({master}) drives nothing")
    for (verdict, master, pin), names in sorted(groups.items()):
        check.say(f"{verdict}: {len(names)} x {master}/{pin}, such as {names[0]}")
    for pattern in sorted(bits - set(f"{path}/{pin}" for path, _, pin in unloaded)):
        misses.append(f"{pattern} is allowed but has a load or does not exist")
    if options.list:
        with open(options.list, "w") as handle:
            for path, master, pin in sorted(unloaded):
                handle.write(f"{path}/{pin} {master}\n")
        check.say(f"wrote {options.list}")
    allowed_count = sum(len(names) for (verdict, _, _), names in groups.items() if verdict == "allowed")
    check.finish(misses, f"{len(unloaded)} outputs without a load, {allowed_count} of them allowed")


if __name__ == "__main__":
    check.run(main)

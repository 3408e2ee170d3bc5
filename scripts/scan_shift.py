#!/usr/bin/env python3
# Scan shift simulation

import argparse
import functools
import os
import random
import re
import shlex
import subprocess
import time

import liberty_cells
import netlist_files
from own_check import Check

PATTERN_HEAD = [0, 0, 1, 1]
CELL_ENABLE = "SE"
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)

check = Check("scan_shift")


# Chain tracing

class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}

    def outputs(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {port for port in module.ports if module.directions.get(port) == "output"}
        if master in self.cells:
            return set(self.cells[master].outputs())
        return set()

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.port_bits(port):
                    drivers[bit] = ("port", port)
        for instance in module.instances:
            outputs = self.outputs(instance.master)
            for pin, bits in instance.pins.items():
                if pin in outputs:
                    for index, bit in enumerate(bits):
                        drivers[bit] = ("instance", instance, pin, index)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        self.drivers[module.name] = drivers
        return drivers

    @functools.lru_cache(maxsize=None)
    def step(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return None
        polarity = cell.buffer_polarity()
        if polarity is not None:
            return "buffer", cell.inputs()[0], polarity
        shift = cell.shift_polarity(pin, {CELL_ENABLE: 1})
        if shift is not None:
            return "flop", shift[0], shift[1]
        return None

    # Follow a chain back from an output port bit to the input port bit that feeds it
    def trace(self, top, out_bit):
        module = self.modules[top]
        net = out_bit
        scope = ""
        path = []
        flops = []
        inversion = 0
        seen = set()
        while True:
            if net.startswith("1'b"):
                check.fail(f"the chain to {out_bit} is tied to a constant in {scope or 'the top'}")
            if (scope, net) in seen:
                check.fail(f"the chain to {out_bit} runs in a loop at {scope}{net}")
            seen.add((scope, net))
            driver = self.driver_map(module).get(net)
            if driver is None:
                check.fail(f"the chain to {out_bit} stops at {scope}{net}, which has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                if not path:
                    return net, flops, inversion
                index = module.port_bits(driver[1]).index(net)
                module, instance, scope = path.pop()
                bits = instance.pins.get(driver[1], [])
                if len(bits) != len(self.modules[instance.master].port_bits(driver[1])):
                    check.fail(f"{scope}{instance.name}.{driver[1]} is not connected across its width")
                net = bits[index]
                continue
            _, instance, pin, index = driver
            if instance.master in self.modules:
                child = self.modules[instance.master]
                path.append((module, instance, scope))
                scope = f"{scope}{instance.name}/"
                module = child
                net = child.port_bits(pin)[index]
                continue
            step = self.step(instance.master, pin)
            if step is None:
                check.fail(f"the chain to {out_bit} passes {scope}{instance.name} ({instance.master}), "
                           f"which is neither a buffer, an inverter nor a flop")
            kind, data_pin, polarity = step
            if kind == "flop":
                flops.append((scope + instance.name, data_pin))
            inversion ^= polarity
            bits = instance.pins.get(data_pin) or []
            if len(bits) != 1:
                check.fail(f"pin {data_pin} of {scope}{instance.name} is not connected")
            net = bits[0]

    def count_scan_flops(self, name):
        module = self.modules[name]
        total = 0
        for instance in module.instances:
            if instance.master in self.modules:
                total += self.count_scan_flops(instance.master)
            elif instance.master in self.cells:
                cell = self.cells[instance.master]
                if cell.states and "SI" in cell.pins and CELL_ENABLE in cell.pins:
                    total += 1
        return total


def used_masters(modules, top, seen=None):
    seen = set() if seen is None else seen
    masters = {}
    for instance in modules[top].instances:
        if instance.master in modules:
            if instance.master not in seen:
                seen.add(instance.master)
                for name, pins in used_masters(modules, instance.master, seen).items():
                    masters.setdefault(name, set()).update(pins)
        else:
            masters.setdefault(instance.master, set()).update(instance.pins)
    return masters


def lowest_first(bits):
    return sorted(bits, key=lambda bit: int(bit[bit.rindex("[") + 1:-1]) if bit.endswith("]") else 0)


# Bench

def bench_text(module, options, cycles, pattern_path):
    width = len(module.port_bits(options.scan_out))
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == options.clock:
            value = "clk"
        elif port == options.scan_enable:
            value = "1'b1"
        elif port == options.scan_in:
            value = "scan_in_bits"
        elif port == options.scan_out:
            value = "scan_out_bits"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"        .{port}({value})")
    return "\n".join([
        "module scan_shift_tb;",
        "    logic clk = 1'b0;",
        f"    logic [{width - 1}:0] scan_in_bits;",
        f"    wire [{width - 1}:0] scan_out_bits;",
        f"    logic [{width - 1}:0] pattern [0:{cycles - 1}];",
        "",
        f"    {module.name} dut (",
        ",\n".join(connections),
        "    );",
        "",
        "    always #5 clk = ~clk;",
        "",
        "    // Drive each bit at the falling edge, and print the chain ends before it",
        "    initial begin",
        f"        $readmemb(\"{pattern_path}\", pattern);",
        "        scan_in_bits = pattern[0];",
        f"        for (int cycle = 1; cycle <= {cycles}; cycle++) begin",
        "            @(negedge clk);",
        "            $display(\"shift %0d %b\", cycle, scan_out_bits);",
        f"            scan_in_bits = cycle < {cycles} ? pattern[cycle] : '0;",
        "        end",
        "        $display(\"shift done\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ])


def run_simulation(template, list_path, log_path, timeout):
    command = []
    for word in shlex.split(template):
        if word == "{plusargs}":
            continue
        command.append(word.replace("{files}", list_path).replace("{top}", "scan_shift_tb"))
    check.say("running " + " ".join(shlex.quote(word) for word in command))
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        check.fail(f"the simulation gave no result within {timeout} s")
    except OSError as error:
        check.fail(f"the simulation did not start: {error}")
    with open(log_path, "w") as log:
        log.write(result.stdout)
    lines = result.stdout.splitlines()
    for line in lines:
        if not line.startswith("shift "):
            check.say("  " + line)
    check.say(f"simulation ended with exit code {result.returncode} after {time.time() - start:.1f} s, log {log_path}")
    if result.returncode != 0:
        check.fail(f"the simulation exited with code {result.returncode}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist and "
                                                 "check it at each chain's far end.")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, the level's own and those it holds")
    parser.add_argument("--top", required=True, help="module whose chains are shifted")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that give the cells' functions")
    parser.add_argument("--models", nargs="*", default=[], help="models that stand for cells and macros by name")
    parser.add_argument("--chains", type=int, required=True, help="number of chains that the level must have")
    parser.add_argument("--pattern-bits", type=int, default=64, help="bits checked at the end of every chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIM", ""),
                        help="simulator command with the fields {files}, {top} and {plusargs}; "
                             "defaults to SCAN_SIM from the tools make include")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True, help="folder for the models, the bench and the log")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    options = parser.parse_args()

    for field in ("{files}", "{top}"):
        if field not in options.simulator:
            check.fail(f"the simulator command '{options.simulator}' has no {field}; set SCAN_SIM or --simulator")

    # Read the netlists and the cell functions
    for path in options.netlist:
        check.need_file(path, "netlist")
    modules = netlist_files.read_netlists(options.netlist)
    if options.top not in modules:
        check.fail(f"no netlist defines {options.top}")
    masters = used_masters(modules, options.top)
    modelled = {}
    for path in options.models:
        check.need_file(path, "model")
        with open(path) as handle:
            for name in MODULE_NAME.findall(handle.read()):
                modelled[name] = path
    cells = liberty_cells.read_liberty(options.liberty, set(masters))
    check.say(f"{len(masters)} masters: {len(cells)} from Liberty, "
              f"{len(set(masters) & set(modelled))} from models")

    # Trace every chain back from its output
    top = modules[options.top]
    for port in (options.clock, options.scan_enable, options.scan_in, options.scan_out):
        if port not in top.ports:
            check.fail(f"{options.top} has no port {port}")
    out_bits = lowest_first(top.port_bits(options.scan_out))
    in_bits = lowest_first(top.port_bits(options.scan_in))
    if len(out_bits) != len(in_bits) or len(out_bits) != options.chains:
        check.fail(f"{options.top} has {len(in_bits)} scan inputs and {len(out_bits)} scan outputs, "
                   f"not {options.chains} chains")
    tracer = Tracer(modules, cells)
    chains = []
    on_chains = set()
    scan_on_chains = 0
    for index in range(len(out_bits)):
        in_bit = in_bits[index]
        start, flops, inversion = tracer.trace(options.top, out_bits[index])
        if start != in_bit:
            check.fail(f"the chain to {out_bits[index]} starts at {start}, not at {in_bit}")
        if not flops:
            check.fail(f"the chain from {in_bit} to {out_bits[index]} holds no register")
        names = [name for name, _ in flops]
        twice = on_chains.intersection(names)
        if twice:
            check.fail(f"{sorted(twice)[0]} lies on two chains")
        on_chains.update(names)
        scan_on_chains += sum(1 for _, data_pin in flops if data_pin == "SI")
        chains.append((index, len(flops), inversion))
        scopes = {}
        for flop in names:
            scope = flop.rsplit("/", 1)[0] + "/" if "/" in flop else options.top
            scopes[scope] = scopes.get(scope, 0) + 1
        where = ", ".join(f"{count} in {scope.rstrip('/')}" for scope, count in sorted(scopes.items()))
        check.say(f"chain {index}: {in_bit} to {out_bits[index]}, {len(flops)} registers ({where}), "
                  f"{'inverting' if inversion else 'not inverting'}")
    scan_flops = tracer.count_scan_flops(options.top)
    check.say(f"{scan_flops} scan flops in the netlist, {scan_on_chains} of them on chains, "
              f"{len(on_chains) - scan_on_chains} other registers on chains")

    # Write the models that no file gives
    os.makedirs(options.out, exist_ok=True)
    models_path = os.path.join(options.out, "cells.v")
    with open(models_path, "w") as handle:
        for master in sorted(masters):
            if master in modelled:
                continue
            if master in cells:
                handle.write(liberty_cells.model_text(cells[master]))
            elif not masters[master]:
                handle.write(liberty_cells.empty_model(master))
            else:
                check.fail(f"{master} is in no Liberty file and no model")
    check.say(f"cell models in {models_path}")

    # Write the pattern: 0011, then pseudo-random bits, one sequence a chain
    longest = max(length for _, length, _ in chains)
    cycles = longest + options.pattern_bits
    generator = random.Random(options.seed)
    sequences = [PATTERN_HEAD + [generator.randint(0, 1) for _ in range(cycles - len(PATTERN_HEAD))]
                 for _ in chains]
    pattern_path = os.path.abspath(os.path.join(options.out, "pattern.mem"))
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sequences[index][cycle]) for index in reversed(range(len(chains)))) + "\n")

    # Write the bench and the file list
    bench_path = os.path.join(options.out, "scan_shift_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench_text(top, options, cycles, pattern_path))
    list_path = os.path.join(options.out, "files.f")
    with open(list_path, "w") as handle:
        for path in [bench_path, models_path] + sorted(set(modelled[name] for name in masters if name in modelled)) \
                + options.netlist:
            handle.write(os.path.abspath(path) + "\n")
    check.say(f"shifting {cycles} cycles with scan_en at 1")

    # Simulate and read the chain ends
    lines = run_simulation(options.simulator, list_path, os.path.join(options.out, "simulation.log"),
                           options.timeout)
    samples = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "shift":
            if len(words[2]) != len(chains):
                check.fail(f"cannot read the simulation line '{line}'")
            samples[int(words[1])] = words[2][::-1]
    if "shift done" not in [line.strip() for line in lines] or sorted(samples) != list(range(1, cycles + 1)):
        check.fail(f"the simulation printed {len(samples)} of {cycles} cycles and no end line")

    # Compare each chain end with its pattern, delayed by the chain's length
    misses = []
    for index, length, inversion in chains:
        compared = cycles - length
        wrong = 0
        first = None
        for bit in range(compared):
            expected = str(sequences[index][bit] ^ inversion)
            seen = samples[bit + length][index]
            if seen != expected:
                wrong += 1
                first = bit if first is None else first
        if wrong:
            misses.append(f"chain {index}: {wrong} of {compared} bits wrong, the first at bit {first}")
        check.say(f"chain {index}: {compared - wrong} of {compared} bits through")
    passed = len(chains) - len(misses)
    if scan_flops > scan_on_chains:
        misses.append(f"{scan_flops - scan_on_chains} scan flops lie on no chain")
    check.finish(misses, f"{passed} of {len(chains)} chains shift")


if __name__ == "__main__":
    check.run(main)

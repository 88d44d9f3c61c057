#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced back from each scan output: scan_chains.py --top LEVEL NETLIST..."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_df")
LOCKUP = re.compile(r"sg13g2_dl[lh]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)_")
CLOCK_MUX = re.compile(r"sg13g2_mux2_")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{}.,:;=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = {}


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse_range(tokens, position):
    """[high:low] at position, as (high, low) and the next position."""
    if position < len(tokens) and tokens[position] == "[":
        high, low = int(tokens[position + 1]), int(tokens[position + 3])
        return (high, low), position + 5
    return None, position


def bits_of(module, tokens, position):
    """One expression at position as a list of bits, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = bits_of(module, tokens, position)
            bits += more
        return bits, position + 1
    if re.match(r"\d+'", token):
        width, value = token.split("'")
        radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), radix)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == ":":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
        return [f"{name}[{tokens[position + 1]}]"], position + 3
    declared = module.ranges.get(name)
    if declared:
        high, low = declared
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def parse_netlist(path, modules):
    statements = []
    current = []
    for token in tokens_of(Path(path).read_text()):
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            statements += [current, [token]]
            current = []
        else:
            current.append(token)
    module = None
    for statement in statements:
        if not statement:
            continue
        if statement[0] == "module":
            module = Module(statement[1])
            module.ports = [token for token in statement[2:] if token not in "(),"]
            modules[module.name] = module
            continue
        if statement[0] == "endmodule" or module is None:
            module = None
            continue
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            declared, position = parse_range(statement, 1)
            for name in statement[position:]:
                if name == ",":
                    continue
                if declared:
                    module.ranges[name] = declared
                if head != "wire":
                    module.direction[name] = head
        elif head == "assign":
            left, position = bits_of(module, statement, 1)
            right, _ = bits_of(module, statement, position + 1)
            for target, source in zip(left, right):
                module.assigns[target] = source
        elif head not in KEYWORDS:
            master, name = statement[0], statement[1]
            connections = {}
            position = statement.index("(") + 1
            while position < len(statement):
                if statement[position] == ".":
                    pin = statement[position + 1]
                    position += 3
                    if statement[position] == ")":
                        bits = []
                    else:
                        bits, position = bits_of(module, statement, position)
                    connections[pin] = bits
                position += 1
            module.instances.append((master, name, connections))


def cell_outputs(paths):
    """Output pins of every kit cell model, by cell name."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", match.group(2)):
                declaration = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", declaration)
                pins.update(name for name in re.split(r"[\s,]+", declaration) if name)
            outputs[match.group(1)] = pins
    return outputs


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.drivers = {}
        self.instances = {}
        for module in modules.values():
            self.instances[module.name] = {name: (master, connections)
                                           for master, name, connections in module.instances}
            drivers = {}
            for master, name, connections in module.instances:
                if master in modules:
                    sub = modules[master]
                    output_pins = {port for port in sub.ports if sub.direction.get(port) == "output"}
                else:
                    output_pins = outputs.get(master, set())
                for pin, bits in connections.items():
                    if pin not in output_pins:
                        continue
                    for bit in bits:
                        drivers[bit] = (master, name, pin, connections)
            self.drivers[module.name] = drivers

    def port_bits(self, module, port):
        declared = module.ranges.get(port)
        if not declared:
            return [port]
        high, low = declared
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]

    def count(self, name, pattern):
        """Cells whose master matches pattern, through every instance of a netlist module."""
        total = 0
        for master, _, _ in self.modules[name].instances:
            if master in self.modules:
                total += self.count(master, pattern)
            elif pattern.match(master):
                total += 1
        return total

    def trace(self, top, start):
        """Walk back from bit start of the top; returns (flops, latches, end)."""
        stack = [(self.modules[top], None, None)]
        bit = start
        flops, latches = [], 0
        seen = set()
        while True:
            module, instance, parent_connections = stack[-1]
            key = (tuple(frame[1] for frame in stack), bit)
            if key in seen:
                return flops, latches, f"loop at {bit}"
            seen.add(key)
            if bit in module.assigns:
                bit = module.assigns[bit]
                continue
            if bit.startswith("1'b"):
                return flops, latches, f"constant {bit}"
            base = bit.split("[")[0] if not bit.startswith("\\") else bit
            if module.direction.get(base) == "input":
                if len(stack) == 1:
                    return flops, latches, bit
                bits = self.port_bits(module, base)
                outer = parent_connections.get(base, [])
                stack.pop()
                if len(outer) != len(bits):
                    return flops, latches, f"open port {instance}/{bit}"
                bit = outer[bits.index(bit)]
                continue
            driver = self.drivers[module.name].get(bit)
            if driver is None:
                return flops, latches, f"undriven {bit}"
            master, name, pin, connections = driver
            path = tuple(frame[1] for frame in stack[1:]) + (name,)
            if master in self.modules:
                sub = self.modules[master]
                index = connections[pin].index(bit)
                port_bits = self.port_bits(sub, pin)
                stack.append((sub, name, connections))
                bit = port_bits[index]
                continue
            if SCAN_FLOP.match(master) and pin == "Q":
                flops.append(path)
                next_pin = "SCD"
            elif LOCKUP.match(master):
                latches += 1
                next_pin = "D"
            elif BUFFER.match(master):
                next_pin = "A"
            else:
                return flops, latches, f"{master} {'/'.join(path)} pin {pin}"
            bits = connections.get(next_pin, [])
            if len(bits) != 1:
                return flops, latches, f"open {'/'.join(path)}/{next_pin}"
            bit = bits[0]

    def clock_stages(self, top, flop):
        """Cells between a clock port and the flop's clock pin (scan_clk leg of a clock mux)."""
        frames = [(self.modules[top], None)]
        for name in flop:
            master, connections = self.instances[frames[-1][0].name][name]
            frames.append((self.modules.get(master), connections))
        _, connections = frames.pop()
        module = frames[-1][0]
        bit = connections["CLK"][0]
        stages = 0
        while True:
            if bit in module.assigns:
                bit = module.assigns[bit]
                continue
            base = bit.split("[")[0] if not bit.startswith("\\") else bit
            if module.direction.get(base) == "input":
                if len(frames) == 1:
                    return stages, bit
                bits = self.port_bits(module, base)
                bit = frames.pop()[1][base][bits.index(bit)]
                module = frames[-1][0]
                continue
            driver = self.drivers[module.name].get(bit)
            if driver is None:
                return stages, f"undriven {bit}"
            master, name, pin, connections = driver
            stages += 1
            if CLOCK_GATE.match(master):
                bit = connections["CLK"][0]
            elif CLOCK_MUX.match(master):
                bit = connections["A1"][0]
            elif BUFFER.match(master):
                bit = connections["A"][0]
            else:
                return stages, f"{master} {name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--order", help="write each chain's flops in shift order with clock stages")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        parse_netlist(path, modules)
    if arguments.top not in modules:
        print(f"no module {arguments.top} in the netlists")
        return 1
    design = Design(modules, cell_outputs(arguments.cells))
    top = modules[arguments.top]
    scan_in = design.port_bits(top, "scan_in")
    scan_out = design.port_bits(top, "scan_out")

    # Chain c runs from scan_in[c] to scan_out[c]
    print(f"flops {design.count(arguments.top, SCAN_FLOP)} {design.count(arguments.top, PLAIN_FLOP)}")
    traced = {}
    for chain in range(len(scan_out)):
        flops, latches, end = design.trace(arguments.top, f"scan_out[{chain}]")
        if end != f"scan_in[{chain}]":
            end = f"broken at {end}" if end not in scan_in else f"starts at {end}"
        else:
            end = "whole"
        traced[chain] = flops
        print(f"chain {chain} {len(flops)} {latches} {end}")
    print(f"unique {len(set(flop for flops in traced.values() for flop in flops))}")

    if arguments.order:
        with open(arguments.order, "w") as order:
            for chain, flops in traced.items():
                for position, flop in enumerate(reversed(flops)):
                    stages, root = design.clock_stages(arguments.top, flop)
                    order.write(f"{chain} {position} {'/'.join(flop)} {stages} {root}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

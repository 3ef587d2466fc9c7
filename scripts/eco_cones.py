#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# ECO cones of new and changed registers
# ============================================================================
"""Plans a functional ECO on the routed tile from the patched synthesis.

Both netlists are simulated on the same random patterns, with ports, register
outputs, clock gate outputs and partition outputs as free inputs shared by
name. A register that only the patched netlist has gets its D cone copied down
to the first nets whose function the routed netlist already has. A register
whose D function changed gets one gate on its old D net where such a patch is
found and proved, and a copied cone otherwise.

The plan is applied to the routed netlist in memory. Every ECO register's D is
proved equal to the patched netlist with decision diagrams where they stay
small, and every register D pin, output port, partition input and clock gate
enable is compared on fresh patterns. Any difference fails the run.

Random patterns rarely reach a full decode such as one APB address, so in half
of the patterns each bus takes a value of at most three ones or three zeros. A
net that is almost constant over the patterns (fewer than --min-ones ones or
zeros) is copied rather than matched.

Scan stitching follows synthesis, so the scan ports and the partitions' scan
pins are compared with the routed netlist itself. New registers are plain
flip-flops, outside the scan chains.
"""

import argparse
import glob
import gzip
import hashlib
import json
import os
import random
import re
import sys
import time
from collections import Counter, defaultdict

LIBERTY_GLOB = "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*"
ROUND = 4096

# Gates that patch a changed register's old D net (o) with one or two literals
# (x, y): master, the pins of o, x and y, and the function.
PATCH_GATES = {
    "o|x":     ("OR2x2_ASAP7_75t_R", ("B", "A"), lambda x, y, o: o | x),
    "o|x&y":   ("AO21x1_ASAP7_75t_R", ("B", "A1", "A2"), lambda x, y, o: o | (x & y)),
    "o|x|y":   ("OR3x1_ASAP7_75t_R", ("C", "A", "B"), lambda x, y, o: o | x | y),
    "o&x":     ("AND2x2_ASAP7_75t_R", ("B", "A"), lambda x, y, o: o & x),
    "o&(x|y)": ("OA21x2_ASAP7_75t_R", ("B", "A1", "A2"), lambda x, y, o: o & (x | y)),
    "o&x&y":   ("AND3x1_ASAP7_75t_R", ("C", "A", "B"), lambda x, y, o: o & x & y),
}


class PlanError(Exception):
    pass


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_ITEM = re.compile(
    r"\b(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{"
    r"|\b(direction|function|next_state|clocked_on|clock|clock_gating_integrated_cell"
    r"|clock_gate_clock_pin|state_function)\s*:\s*([^;]*);")
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def function_code(text):
    """Python code of a Liberty function, over variables named p_PIN."""
    tokens = [token for token in FUNCTION_TOKEN.findall(text)]
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise PlanError(f"Liberty function not understood: {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise PlanError(f"Liberty function ends early: {text!r}")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            code = either()
            if take() != ")":
                raise PlanError(f"unbalanced Liberty function: {text!r}")
        elif token == "!":
            code = f"(~{primary()})"
        elif token == "0":
            code = "0"
        elif token == "1":
            code = "MASK"
        elif re.match(r"[A-Za-z_]", token):
            code = "p_" + token
        else:
            raise PlanError(f"Liberty function not understood: {text!r}")
        while peek() == "'":
            take()
            code = f"(~{code})"
        return code

    def exclusive():
        code = primary()
        while peek() == "^":
            take()
            code = f"({code} ^ {primary()})"
        return code

    def conjunction():
        code = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            code = f"({code} & {exclusive()})"
        return code

    def either():
        code = conjunction()
        while peek() in ("+", "|"):
            take()
            code = f"({code} | {conjunction()})"
        return code

    code = either()
    if position != len(tokens):
        raise PlanError(f"Liberty function not understood: {text!r}")
    return code


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.state = None
        self.state_kind = None
        self.gate = False
        self.evaluate = None
        self.inputs = []
        self.outputs = []

    def finish(self):
        """Compiles the cell's output functions."""
        self.inputs = [pin for pin, way in self.directions.items() if way == "input"]
        self.outputs = [pin for pin, way in self.directions.items() if way == "output"]
        if self.gate or self.state_kind == "latch":
            self.kind = "gate" if self.gate else "latch"
            return
        arguments = ", ".join("p_" + pin for pin in self.inputs)
        if self.state_kind == "ff":
            self.kind = "flop"
            variables, next_state = self.state
            if "D" not in self.inputs or next_state is None:
                raise PlanError(f"{self.name}: flip-flop without a D pin or next_state")
            state_code = function_code(next_state)
            # Every register's free value is the D value it took, so the
            # state variables follow from next_state with scan off.
            self.capture = eval(f"lambda MASK, {arguments}: ({state_code}) & MASK")
            names = ", ".join("p_" + name for name in variables)
            self.evaluate = {pin: eval(f"lambda MASK, {names}: ({function_code(text)}) & MASK")
                             for pin, text in self.functions.items()}
            return
        self.kind = "comb"
        missing = [pin for pin in self.outputs if pin not in self.functions]
        if missing:
            self.kind = "unknown"
            return
        self.evaluate = {pin: eval(f"lambda MASK, {arguments}: ({function_code(text)}) & MASK")
                         for pin, text in self.functions.items()}
        self.buffer = (len(self.inputs) == 1 and len(self.outputs) == 1
                       and re.sub(r"[\s()]", "", self.functions[self.outputs[0]]) == self.inputs[0])
        self.tie = None
        if not self.inputs and len(self.outputs) == 1:
            self.tie = {"0": 0, "1": 1}.get(self.functions[self.outputs[0]].strip())

    def flop_outputs(self, mask, captured):
        values = {pin: 0 for pin in self.inputs}
        values["D"] = captured
        first = self.capture(mask, *(values[pin] for pin in self.inputs))
        second = ~first & mask
        return {pin: function(mask, first, second) for pin, function in self.evaluate.items()}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        seen = set()
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group(1):
                kind = match.group(1)
                name = match.group(2).strip().strip('"')
                if kind == "cell":
                    pin = None
                    if name in cells and name not in seen:
                        cell = None
                        continue
                    cell = cells.setdefault(name, LibertyCell(name))
                    seen.add(name)
                elif cell is None:
                    continue
                elif kind == "pin":
                    pin = name
                else:
                    pin = None
                    if kind in ("ff", "latch"):
                        cell.state_kind = kind
                        cell.state = ([part.strip() for part in name.split(",")], None)
                continue
            if cell is None:
                continue
            attribute = match.group(3)
            value = match.group(4).strip().strip('"')
            if attribute == "clock_gating_integrated_cell":
                cell.gate = True
            elif attribute == "next_state" and cell.state is not None:
                cell.state = (cell.state[0], value)
            elif pin is None:
                continue
            elif attribute == "direction":
                cell.directions[pin] = value
            elif attribute == "function":
                cell.functions[pin] = value
            elif attribute in ("clock", "clock_gate_clock_pin") and value == "true":
                cell.clock_pins.add(pin)
    for cell in cells.values():
        cell.finish()
    return cells


# ============================================================================
# Verilog netlists
# ============================================================================

VERILOG_TOKEN = re.compile(
    r"\\(\S+)|//[^\n]*|/\*.*?\*/|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+)|(\d+)|(\S)", re.S)
CONSTANTS = ("'0", "'1")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, select=None):
        """Bit names of a signal or part of it, most significant first."""
        if select is None:
            if name not in self.ranges:
                return [name]
            msb, lsb = self.ranges[name]
        else:
            msb, lsb = select
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    size, _, value = text.partition("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise PlanError(f"unknown constant {text} in the netlist")
    number = int(digits, base)
    width = int(size) if size else 32
    return [CONSTANTS[(number >> index) & 1] for index in range(width - 1, -1, -1)]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    starts = []
    kinds = (None, "id", "id", "const", "num", "sym")
    for match in VERILOG_TOKEN.finditer(text):
        if match.lastindex is not None:
            tokens.append((kinds[match.lastindex], match.group(match.lastindex)))
            starts.append(match.start())
    position = 0

    def fail(message):
        where = starts[min(position, len(starts) - 1)] if starts else 0
        raise PlanError(f"{path}: {message} (line {text.count(chr(10), 0, where) + 1})")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position]
        if expected is not None and token[1] != expected:
            fail(f"expected {expected!r}, found {token[1]!r}")
        position += 1
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def number():
        kind, value = take()
        if kind != "num":
            fail(f"expected a number, found {value!r}")
        return int(value)

    def expression(module):
        kind, value = take()
        if value == "{" and kind == "sym":
            if tokens[position][0] == "num" and tokens[position + 1][1] == "{":
                fail("replication is not supported")
            bits = expression(module)
            while peek() == ",":
                take()
                bits += expression(module)
            take("}")
            return bits
        if kind == "const":
            return constant_bits(value)
        if kind != "id":
            fail(f"unexpected {value!r} in a connection")
        if peek() == "[":
            take()
            msb = number()
            lsb = msb
            if peek() == ":":
                take()
                lsb = number()
            take("]")
            return module.bits(value, (msb, lsb))
        return module.bits(value)

    modules = {}
    while position < len(tokens):
        take("module")
        module = Module(take()[1])
        modules[module.name] = module
        if peek() == "(":
            take()
            while peek() != ")":
                module.ports.append(take()[1])
                if peek() == ",":
                    take()
            take(")")
        take(";")
        while peek() != "endmodule":
            kind, word = take()
            if word in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take()
                    msb = number()
                    take(":")
                    lsb = number()
                    take("]")
                    span = (msb, lsb)
                while True:
                    name = take()[1]
                    if span is not None:
                        module.ranges[name] = span
                    if word != "wire":
                        module.directions[name] = word
                    if peek() != ",":
                        break
                    take()
                take(";")
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    fail("assignment of unequal widths")
                module.assigns.append((left, right))
            elif kind == "id":
                instance = take()[1]
                take("(")
                connections = {}
                while peek() != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    connections[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take()
                take(")")
                take(";")
                module.instances.append((word, instance, connections))
            else:
                fail(f"statement not understood: {word!r}")
        take("endmodule")
    return modules


class Design:
    """Flat instance list: ports and (name, master, {pin: net})."""

    def __init__(self, inputs, outputs, port_nets, instances):
        self.inputs = inputs
        self.outputs = outputs
        self.port_nets = port_nets
        self.instances = instances


def flatten(modules, top, library):
    if top not in modules:
        raise PlanError(f"no module {top}")
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    instances = []

    def expand(module, prefix, binding):
        def net(bit):
            if bit in CONSTANTS:
                return bit
            return binding.get(bit, prefix + bit)

        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                # The right side keeps its name, as the routed database does
                parent[find(net(left_bit))] = find(net(right_bit))
        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                child_binding = {}
                for pin, bits in connections.items():
                    pin_bits = child.bits(pin)
                    if bits and len(pin_bits) != len(bits):
                        raise PlanError(f"{prefix}{name}: pin {pin} has {len(bits)} bits, not {len(pin_bits)}")
                    for pin_bit, bit in zip(pin_bits, bits):
                        child_binding[pin_bit] = net(bit)
                # Hierarchy is flattened with the routed netlist's divider
                expand(child, prefix + name + "/", child_binding)
                continue
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                if master in library:
                    if len(bits) != 1:
                        raise PlanError(f"{prefix}{name}: {len(bits)} bits on pin {pin} of {master}")
                    pins[pin] = net(bits[0])
                elif len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = net(bit)
            instances.append((prefix + name, master, pins))

    module = modules[top]
    expand(module, "", {})
    inputs = []
    outputs = []
    for port in module.ports:
        way = module.directions.get(port)
        if way not in ("input", "output"):
            raise PlanError(f"port {port} of {top} is {way}")
        (inputs if way == "input" else outputs).extend(module.bits(port))
    port_nets = {bit: find(bit) for bit in inputs + outputs}
    instances = [(name, master, {pin: find(net) for pin, net in pins.items()})
                 for name, master, pins in instances]
    return Design(inputs, outputs, port_nets, instances)


def read_design(path, top, library):
    return flatten(read_verilog(path), top, library)


# ============================================================================
# Connectivity
# ============================================================================

class Cell:
    __slots__ = ("name", "master", "lib", "kind", "pins", "index")

    def __init__(self, index, name, master, lib, kind, pins):
        self.index = index
        self.name = name
        self.master = master
        self.lib = lib
        self.kind = kind
        self.pins = pins


class Netlist:
    def __init__(self, label, design, library, box_directions=None, clock_pin=None, boxes=None):
        self.label = label
        self.design = design
        self.names = []
        self.ids = {}
        for constant in CONSTANTS:
            self.net(constant)
        self.inputs = list(design.inputs)
        self.outputs = list(design.outputs)
        self.port_net = {port: self.net(design.port_nets[port]) for port in design.inputs + design.outputs}
        self.cells = []
        self.by_name = {}
        for name, master, pins in design.instances:
            if name in self.by_name:
                raise PlanError(f"{label}: instance {name} appears twice")
            lib = library.get(master)
            kind = lib.kind if lib is not None else "box"
            if lib is None and boxes is not None and not boxes.search(master):
                raise PlanError(f"{label}: {name} is a {master}, which no Liberty file or module defines")
            if kind == "unknown":
                raise PlanError(f"{label}: {master} has an output without a function")
            cell = Cell(len(self.cells), name, master, lib, kind,
                        {pin: self.net(net) for pin, net in pins.items()})
            if lib is not None:
                for pin in cell.pins:
                    if pin not in lib.directions:
                        raise PlanError(f"{label}: {name} ({master}) has no pin {pin}")
                for pin in lib.inputs:
                    if pin not in cell.pins:
                        raise PlanError(f"{label}: input {pin} of {name} ({master}) is not connected")
            self.cells.append(cell)
            self.by_name[name] = cell

        # Drivers of library cells and ports
        count = len(self.names)
        self.driver = [None] * count
        for index, constant in enumerate(CONSTANTS):
            self.driver[index] = ("const", index)
        for port in self.inputs:
            self.set_driver(self.port_net[port], ("port", port))
        for cell in self.cells:
            if cell.lib is not None:
                for pin in cell.lib.outputs:
                    if pin in cell.pins:
                        self.set_driver(cell.pins[pin], (cell.index, pin))

        # Partition and macro pins take their direction from what drives them
        if box_directions is None:
            box_directions = {}
            for cell in self.cells:
                if cell.kind == "box":
                    for pin, net in cell.pins.items():
                        key = (cell.master, re.sub(r"\[\d+\]$", "", pin))
                        driven = self.driver[net] is not None
                        box_directions[key] = "input" if driven or box_directions.get(key) == "input" else "output"
        self.box_directions = box_directions
        for cell in self.cells:
            if cell.kind == "box":
                for pin, net in cell.pins.items():
                    way = box_directions.get((cell.master, re.sub(r"\[\d+\]$", "", pin)))
                    if way is None:
                        raise PlanError(f"{label}: direction of {cell.master} pin {pin} unknown")
                    if way == "output":
                        self.set_driver(net, (cell.index, pin))

        # Loads
        self.loads = [[] for _ in self.names]
        for cell in self.cells:
            for pin, net in cell.pins.items():
                if self.driver[net] != (cell.index, pin):
                    self.loads[net].append((cell.index, pin))
        for port in self.outputs:
            self.loads[self.port_net[port]].append(("port", port))
        self.floating = [net for net in range(len(self.names))
                         if self.driver[net] is None and self.loads[net]]

        self.order = self.combinational_order()
        self.position = {index: place for place, index in enumerate(self.order)}
        self.sources = self.find_sources()
        self.clock_nets = self.find_clock_nets(clock_pin)

    def net(self, name):
        index = self.ids.get(name)
        if index is None:
            index = len(self.names)
            self.ids[name] = index
            self.names.append(name)
        return index

    def set_driver(self, net, source):
        if self.driver[net] is not None and self.driver[net] != source:
            raise PlanError(f"{self.label}: net {self.names[net]} has two drivers")
        self.driver[net] = source

    def driver_cell(self, net):
        source = self.driver[net]
        if source is None or source[0] in ("port", "const"):
            return None
        return self.cells[source[0]]

    def inputs_of(self, cell):
        return [cell.pins[pin] for pin in cell.lib.inputs]

    def combinational_order(self):
        waiting = {}
        users = defaultdict(list)
        for cell in self.cells:
            if cell.kind != "comb":
                continue
            count = 0
            for net in self.inputs_of(cell):
                source = self.driver_cell(net)
                if source is not None and source.kind == "comb":
                    count += 1
                    users[source.index].append(cell.index)
            waiting[cell.index] = count
        ready = [index for index, count in waiting.items() if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users[index]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            stuck = sorted(self.cells[index].name for index, count in waiting.items() if count > 0)
            raise PlanError(f"{self.label}: combinational loop through {', '.join(stuck[:5])}")
        return order

    def find_clock_nets(self, clock_pin):
        """Nets in the fan-in of clock pins, through logic and clock gates' CLK."""
        starts = []
        for cell in self.cells:
            if cell.lib is not None:
                starts += [net for pin, net in cell.pins.items() if pin in cell.lib.clock_pins]
            elif clock_pin is not None:
                starts += [net for pin, net in cell.pins.items() if clock_pin.search(pin)]
        clock = set()
        while starts:
            net = starts.pop()
            if net in clock:
                continue
            clock.add(net)
            cell = self.driver_cell(net)
            if cell is None:
                continue
            if cell.kind == "comb":
                starts += self.inputs_of(cell)
            elif cell.kind == "gate":
                starts += [cell.pins[pin] for pin in cell.lib.clock_pins if pin in cell.pins]
        return clock

    def registers(self):
        return {cell.name: cell for cell in self.cells if cell.kind == "flop"}

    def find_sources(self):
        """Free nets with the key of their random value, and the flop that drives them."""
        sources = {}
        for port in self.inputs:
            sources[self.port_net[port]] = ("port:" + port, None, None)
        for net in self.floating:
            sources[net] = ("float:" + self.names[net], None, None)
        for cell in self.cells:
            for pin, net in cell.pins.items():
                if self.driver[net] != (cell.index, pin):
                    continue
                if cell.kind == "flop":
                    sources[net] = ("reg:" + cell.name, cell, pin)
                elif cell.kind == "gate":
                    sources[net] = ("gate:" + cell.name, None, None)
                elif cell.kind in ("box", "latch"):
                    sources[net] = (f"{cell.kind}:{cell.name}/{pin}", None, None)
        return sources

    def free_keys(self, sources=None):
        return {self.sources[net][0] for net in (self.sources if sources is None else sources)}

    def cone(self, roots):
        """Logic cells in the fan-in of the roots, in evaluation order, and its free nets."""
        cells = set()
        sources = set()
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            cell = self.driver_cell(net)
            if cell is not None and cell.kind == "comb":
                cells.add(cell.index)
                stack.extend(self.inputs_of(cell))
            elif net in self.sources:
                sources.add(net)
        return sorted(cells, key=self.position.__getitem__), sources

    def observed(self):
        """Points that must keep the patched netlist's function: name -> net."""
        points = {}
        for port in self.outputs:
            points["port:" + port] = self.port_net[port]
        for cell in self.cells:
            if cell.kind == "flop":
                points["reg:" + cell.name] = cell.pins["D"]
            elif cell.kind == "gate":
                for pin in cell.lib.inputs:
                    if pin not in cell.lib.clock_pins:
                        points[f"gate:{cell.name}/{pin}"] = cell.pins[pin]
            elif cell.kind == "box":
                for pin, net in cell.pins.items():
                    if self.driver[net] != (cell.index, pin):
                        points[f"box:{cell.name}/{pin}"] = net
        return points

    def constants(self):
        """Nets that are constant whatever the free inputs are."""
        value = {0: 0, 1: 1}
        for index in self.order:
            cell = self.cells[index]
            pins = cell.lib.inputs
            known = [value.get(cell.pins[pin]) for pin in pins]
            unknown = [offset for offset, bit in enumerate(known) if bit is None]
            if len(unknown) == len(pins) and pins:
                continue
            if len(unknown) > 8:
                continue
            for pin, function in cell.lib.evaluate.items():
                if pin not in cell.pins:
                    continue
                results = set()
                for combination in range(1 << len(unknown)):
                    bits = list(known)
                    for place, offset in enumerate(unknown):
                        bits[offset] = (combination >> place) & 1
                    results.add(function(1, *bits))
                    if len(results) > 1:
                        break
                if len(results) == 1:
                    value[cell.pins[pin]] = results.pop()
        return value


# ============================================================================
# Simulation
# ============================================================================

def split_index(key):
    match = re.match(r"(.*)\[(\d+)\](.*)$", key)
    if match is None:
        return key, 0
    return match.group(1) + "[]" + match.group(3), int(match.group(2))


def sparse(rng, width, patterns, count):
    """Bit vectors of `width` signals with at most three ones in each chosen pattern."""
    digits = max(1, (width - 1).bit_length())
    vectors = [0] * width
    for _ in range(3):
        position = [rng.getrandbits(count) for _ in range(digits)]
        chosen_patterns = rng.getrandbits(count) & patterns
        for index in range(width):
            chosen = chosen_patterns
            for place, digit in enumerate(position):
                chosen &= digit if (index >> place) & 1 else ~digit
            vectors[index] |= chosen
    return vectors


def make_patterns(keys, count, seed):
    """Values of the free inputs, by bus.

    In each pattern every bus takes, on its own, a uniform value, a value of at
    most three ones, one of at most three zeros, or a value biased to 1/8 or
    7/8. The buses choose apart so that a sparse address meets dense data.
    """
    full = (1 << count) - 1
    groups = defaultdict(list)
    for key in keys:
        stem, index = split_index(key)
        groups[stem].append((index, key))
    values = {}
    for stem in sorted(groups):
        members = sorted(groups[stem])
        rng = random.Random(f"{seed}:{stem}")
        width = len(members)
        first = rng.getrandbits(count)
        second = rng.getrandbits(count)
        few_ones = first & ~second & full
        few_zeros = ~first & second & full
        biased = first & second
        uniform = ~(first | second) & full
        high = rng.getrandbits(count)
        if width >= 4:
            ones = sparse(rng, width, few_ones, count)
            zeros = sparse(rng, width, few_zeros, count)
        for offset, (_, key) in enumerate(members):
            words = [rng.getrandbits(count) for _ in range(4)]
            if width >= 4:
                sparse_ones = ones[offset]
                sparse_zeros = ~zeros[offset] & full
            else:
                sparse_ones = words[0] & words[1]
                sparse_zeros = words[0] | words[1]
            skewed = (words[1] & words[2] & words[3] & ~high) | ((words[1] | words[2] | words[3]) & high)
            values[key] = ((words[0] & uniform) | (sparse_ones & few_ones) | (sparse_zeros & few_zeros)
                           | (skewed & biased))
    return values


def simulate(netlist, patterns, count, cone=None):
    """Values of the nets, over the whole netlist or over one cone."""
    order, sources = cone if cone is not None else (netlist.order, netlist.sources)
    mask = (1 << count) - 1
    value = [None] * len(netlist.names)
    value[0] = 0
    value[1] = mask
    flops = {}
    for net in sources:
        key, cell, pin = netlist.sources[net]
        if cell is None:
            value[net] = patterns[key]
            continue
        if cell.index not in flops:
            flops[cell.index] = cell.lib.flop_outputs(mask, patterns[key])
        value[net] = flops[cell.index][pin]
    for index in order:
        cell = netlist.cells[index]
        arguments = [value[cell.pins[pin]] for pin in cell.lib.inputs]
        for pin, function in cell.lib.evaluate.items():
            if pin in cell.pins:
                value[cell.pins[pin]] = function(mask, *arguments)
    return value


def sample_cones(netlists, roots, total, seed):
    """Values of every net in the cones of the roots, over `total` patterns."""
    cones = [netlist.cone(nets) for netlist, nets in zip(netlists, roots)]
    keys = set()
    for netlist, (_, sources) in zip(netlists, cones):
        keys |= netlist.free_keys(sources)
    nets = []
    for netlist, (cells, sources) in zip(netlists, cones):
        outputs = set(sources)
        for index in cells:
            cell = netlist.cells[index]
            outputs.update(cell.pins[pin] for pin in cell.lib.outputs if pin in cell.pins)
        nets.append(outputs)
    samples = [defaultdict(int) for _ in netlists]
    for number in range(total // ROUND):
        patterns = make_patterns(keys, ROUND, f"{seed}.{number}")
        for netlist, cone, sample, outputs in zip(netlists, cones, samples, nets):
            value = simulate(netlist, patterns, ROUND, cone)
            for net in outputs:
                sample[net] |= value[net] << (number * ROUND)
    return samples


class Signatures:
    """Digest of every net's values over all rounds, taken up to complement."""

    def __init__(self, netlist):
        size = len(netlist.names)
        self.hashers = [hashlib.blake2b(digest_size=16) for _ in range(size)]
        self.flip = [None] * size
        self.ones = [0] * size
        self.total = 0

    def add(self, values, count):
        mask = (1 << count) - 1
        length = count // 8
        self.total += count
        for net, value in enumerate(values):
            if value is None:
                continue
            if self.flip[net] is None:
                self.flip[net] = value & 1
            if self.flip[net]:
                value ^= mask
            self.hashers[net].update(value.to_bytes(length, "little"))
            self.ones[net] += value.bit_count()

    def finish(self):
        self.digest = [hasher.digest() for hasher in self.hashers]
        del self.hashers


def run_rounds(netlists, total, seed, pairs=(), keep=False):
    """Simulates the netlists on shared patterns, in rounds of ROUND patterns.

    pairs holds (label, first netlist, net, second netlist, net); the result
    counts the patterns in which each pair differs, and with keep the digests
    of every net.
    """
    if total % ROUND:
        raise PlanError(f"the pattern count must be a multiple of {ROUND}")
    keys = set()
    for netlist in netlists:
        keys |= netlist.free_keys()
    signatures = [Signatures(netlist) for netlist in netlists] if keep else None
    differing = Counter()
    for number in range(total // ROUND):
        patterns = make_patterns(keys, ROUND, f"{seed}.{number}")
        values = [simulate(netlist, patterns, ROUND) for netlist in netlists]
        for label, first, net, second, other in pairs:
            differing[label] += (values[first][net] ^ values[second][other]).bit_count()
        if keep:
            for signature, value in zip(signatures, values):
                signature.add(value, ROUND)
    if keep:
        for signature in signatures:
            signature.finish()
    return differing, signatures


# ============================================================================
# Decision diagrams
# ============================================================================

class DiagramLimit(Exception):
    pass


class Diagram:
    """Reduced ordered binary decision diagrams, node 0 false and node 1 true."""

    def __init__(self, limit):
        self.level = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.computed = {}
        self.limit = limit
        self.variables = {}

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            found = len(self.level)
            if found > self.limit:
                raise DiagramLimit()
            self.level.append(level)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def ite(self, test, then, other):
        if test == 1 or then == other:
            return then
        if test == 0:
            return other
        if then == 1 and other == 0:
            return test
        key = (test, then, other)
        found = self.computed.get(key)
        if found is not None:
            return found
        top = min(self.level[test], self.level[then], self.level[other])
        parts = []
        for node in (test, then, other):
            parts.append((self.low[node], self.high[node]) if self.level[node] == top else (node, node))
        result = self.node(top, self.ite(parts[0][0], parts[1][0], parts[2][0]),
                           self.ite(parts[0][1], parts[1][1], parts[2][1]))
        self.computed[key] = result
        return result

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = Function(self, self.node(len(self.variables), 0, 1))
        return self.variables[key]


class Function:
    """One diagram node behind Python's bit operators, so that the compiled
    Liberty functions evaluate on it as they do on pattern words."""

    __slots__ = ("diagram", "node")

    def __init__(self, diagram, node):
        self.diagram = diagram
        self.node = node

    def other(self, value):
        if isinstance(value, Function):
            return value.node
        if value in (0, -1):
            return 0 if value == 0 else 1
        raise PlanError(f"constant {value} in a diagram")

    def __and__(self, value):
        return Function(self.diagram, self.diagram.ite(self.node, self.other(value), 0))

    def __or__(self, value):
        return Function(self.diagram, self.diagram.ite(self.node, 1, self.other(value)))

    def __xor__(self, value):
        other = self.other(value)
        return Function(self.diagram, self.diagram.ite(self.node, self.diagram.ite(other, 0, 1), other))

    def __invert__(self):
        return Function(self.diagram, self.diagram.ite(self.node, 0, 1))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


class Symbolic:
    """Functions of a netlist's nets over the free inputs, built on demand."""

    def __init__(self, netlist, diagram):
        self.netlist = netlist
        self.diagram = diagram
        self.true = Function(diagram, 1)
        self.values = {0: Function(diagram, 0), 1: self.true}
        self.flops = {}

    def __getitem__(self, root):
        netlist = self.netlist
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            source = netlist.sources.get(net)
            if source is not None:
                key, cell, pin = source
                variable = self.diagram.variable(key)
                if cell is None:
                    self.values[net] = variable
                else:
                    if cell.index not in self.flops:
                        self.flops[cell.index] = cell.lib.flop_outputs(self.true, variable)
                    self.values[net] = self.flops[cell.index][pin]
                stack.pop()
                continue
            cell = netlist.driver_cell(net)
            if cell is None or cell.kind != "comb":
                raise PlanError(f"{netlist.label}: net {netlist.names[net]} has no function")
            inputs = netlist.inputs_of(cell)
            pending = [source for source in inputs if source not in self.values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            arguments = [self.values[source] for source in inputs]
            for pin, function in cell.lib.evaluate.items():
                if pin in cell.pins:
                    self.values[cell.pins[pin]] = function(self.true, *arguments)
        return self.values[root]


def proven_equal(first, first_net, second, second_net, limit):
    """True or False when decided within `limit` nodes, None when not."""
    diagram = Diagram(limit)
    try:
        return Symbolic(first, diagram)[first_net].node == Symbolic(second, diagram)[second_net].node
    except DiagramLimit:
        return None


# ============================================================================
# Matching of new nets to start nets
# ============================================================================

class StartIndex:
    """Start nets by signature, with the rank of their source."""

    def __init__(self, netlist, signatures, locations):
        self.netlist = netlist
        self.signatures = signatures
        self.locations = locations
        self.by_signature = defaultdict(list)
        constants = netlist.constants()
        self.ties = {0: [], 1: []}
        for net in range(2, len(netlist.names)):
            if net in netlist.clock_nets or netlist.driver[net] is None:
                continue
            cell = netlist.driver_cell(net)
            if cell is not None and cell.kind == "comb" and cell.lib.tie is not None:
                self.ties[cell.lib.tie].append(net)
                continue
            if net in constants:
                continue
            self.by_signature[signatures.digest[net]].append(net)

    def rank(self, net):
        """0 logic, register or port buffer, 1 port, 2 repeater, 3 hold buffer."""
        netlist = self.netlist
        source = netlist.driver[net]
        if source[0] == "port":
            return 1
        cell = netlist.cells[source[0]]
        if cell.kind != "comb" or not cell.lib.buffer:
            return 0
        if cell.master.startswith("HB"):
            return 3
        upstream = netlist.driver[cell.pins[cell.lib.inputs[0]]]
        if upstream is not None and upstream[0] == "port":
            return 0
        return 2

    def distance(self, net, anchor):
        if anchor is None:
            return 0
        source = self.netlist.driver[net]
        if source[0] == "port":
            return 0
        place = self.locations.get(self.netlist.cells[source[0]].name)
        if place is None:
            return 0
        return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])

    def best(self, digest, flip, anchor):
        """Best start net of this function: (net, inverted) or None."""
        candidates = self.by_signature.get(digest)
        if not candidates:
            return None
        names = self.netlist.names
        return min(((net, self.signatures.flip[net] != flip) for net in candidates),
                   key=lambda item: (item[1], self.rank(item[0]), self.distance(item[0], anchor),
                                     natural_key(names[item[0]])))

    def tie(self, level, anchor):
        nets = self.ties[level]
        if not nets:
            return None
        names = self.netlist.names
        return min(nets, key=lambda net: (self.distance(net, anchor), natural_key(names[net])))


def read_locations(path):
    """Placed cell origins from the DEF, by instance name, and its database units."""
    locations = {}
    units = None
    inside = False
    entry = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = entry.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                locations[name] = (int(match.group(2)), int(match.group(3)))
    if not locations or units is None:
        raise PlanError(f"{path}: no units or no placed components")
    return locations, units


def clock_source(netlist, cell):
    """Clock gate or port that drives a register's CLK, through buffers."""
    net = cell.pins["CLK"]
    inversions = 0
    while True:
        source = netlist.driver[net]
        if source is None:
            raise PlanError(f"{netlist.label}: clock of {cell.name} is not driven")
        if source[0] == "port":
            return {"kind": "port", "port": source[1]}, inversions
        driver = netlist.cells[source[0]]
        if driver.kind == "gate":
            return {"kind": "gate", "instance": driver.name, "pin": source[1]}, inversions
        if driver.kind != "comb" or len(driver.lib.inputs) != 1:
            raise PlanError(f"{netlist.label}: clock of {cell.name} comes from {driver.name} ({driver.master})")
        if not driver.lib.buffer:
            inversions += 1
        net = driver.pins[driver.lib.inputs[0]]


# ============================================================================
# Plan
# ============================================================================

class Planner:
    def __init__(self, start, new, signatures, differing, options, locations, units):
        self.database_units = units
        self.start = start
        self.new = new
        self.signatures = signatures
        self.differing_points = differing
        self.options = options
        self.index = StartIndex(start, signatures[0], locations)
        self.locations = locations
        self.new_constants = new.constants()
        self.new_cells = []
        self.new_nets = []
        self.net_map = {}
        self.tie_cells = {}
        self.reused = {}
        self.new_register_qn = {}
        self.owner = None
        self.per_register = {}
        self.changed = []
        self.expanded = set()
        self.inverted_names = {}
        self.cell_driving = {}
        self.block_centres = None
        taken = set(start.by_name) | set(start.names)
        if any(name.startswith((options.cell_prefix, options.net_prefix)) for name in taken):
            raise PlanError("the start netlist already uses the ECO name prefixes")

    def add_net(self):
        name = f"{self.options.net_prefix}{len(self.new_nets)}"
        self.new_nets.append(name)
        return name

    def add_cell(self, master, pins, origin):
        name = f"{self.options.cell_prefix}{len(self.new_cells)}"
        cell = {"name": name, "master": master, "pins": pins, "origin": origin}
        self.new_cells.append(cell)
        for pin, net in pins.items():
            if self.library[master].directions.get(pin) == "output":
                self.cell_driving[net] = cell
        self.per_register[self.owner]["copied"] += 1
        return name

    def reliable(self, net):
        ones = self.signatures[1].ones[net]
        return self.options.min_ones <= ones <= self.signatures[1].total - self.options.min_ones

    def anchor(self, register):
        """Where a register's cone is wanted: its own place, or its block's registers' centre."""
        if not self.locations:
            return None
        if register in self.locations:
            return self.locations[register]
        if self.block_centres is None:
            places = defaultdict(list)
            for name, cell in self.start.by_name.items():
                if cell.kind == "flop" and name in self.locations:
                    places[name.split(".")[0]].append(self.locations[name])
            self.block_centres = {block: (sum(place[0] for place in group) // len(group),
                                          sum(place[1] for place in group) // len(group))
                                  for block, group in places.items()}
        return self.block_centres.get(register.split(".")[0])

    def use_start(self, net, inverted, new_net):
        name = self.start.names[net]
        if name not in self.reused:
            source = self.start.driver[net]
            driver = source[1] if source[0] == "port" else self.start.cells[source[0]].name
            self.reused[name] = {"net": name, "inverted": inverted, "function_of": self.new.names[new_net],
                                 "driver": driver, "first_register": self.owner}
            self.per_register[self.owner]["reused"] += 1
        elif inverted:
            self.reused[name]["inverted"] = True
        if not inverted:
            return name
        return self.invert(name)

    def invert(self, name):
        if name not in self.inverted_names:
            output = self.add_net()
            self.add_cell(self.options.inverter, {"A": name, "Y": output}, "inverter")
            self.inverted_names[name] = output
        return self.inverted_names[name]

    def constant(self, level, anchor):
        tie = self.index.tie(level, anchor)
        if tie is not None:
            name = self.start.names[tie]
            self.reused.setdefault(name, {"net": name, "inverted": False, "function_of": f"constant {level}",
                                          "driver": self.start.driver_cell(tie).name,
                                          "first_register": self.owner})
            return name
        if level not in self.tie_cells:
            output = self.add_net()
            master = self.options.tie_high if level else self.options.tie_low
            lib = self.library[master]
            self.add_cell(master, {lib.outputs[0]: output}, "tie")
            self.tie_cells[level] = output
        return self.tie_cells[level]

    def resolve(self, root, anchor):
        """Start or ECO net name that carries the new netlist's net `root`."""
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.net_map:
                stack.pop()
                continue
            if net not in self.expanded:
                result = self.try_direct(net, anchor)
                if result is not None:
                    self.net_map[net] = result
                    stack.pop()
                    continue
                self.expanded.add(net)
            cell = self.new.driver_cell(net)
            inputs = self.new.inputs_of(cell)
            pending = [source for source in inputs if source not in self.net_map]
            if cell.lib.buffer:
                pending = pending[:1]
            if pending:
                stack.extend(reversed(pending))
                continue
            stack.pop()
            if cell.lib.buffer:
                # Buffers of the patched netlist are not copied, because they add
                # nothing to the function and the layout repairs the new nets' fanout.
                self.net_map[net] = self.net_map[inputs[0]]
                continue
            self.copy_cell(cell)
        return self.net_map[root]

    def try_direct(self, net, anchor):
        """Start net, constant or new register output for `net`, or None to copy its driver."""
        if net in self.new_constants:
            return self.constant(self.new_constants[net], anchor)
        if self.reliable(net):
            match = self.index.best(self.signatures[1].digest[net], self.signatures[1].flip[net], anchor)
            if match is not None:
                return self.use_start(match[0], match[1], net)
        source = self.new.driver[net]
        if source is None:
            raise PlanError(f"new netlist: net {self.new.names[net]} is not driven")
        if source[0] == "port":
            raise PlanError(f"port {source[1]} of the new netlist matches no start net")
        cell = self.new.cells[source[0]]
        if cell.kind == "flop" and cell.name in self.new_register_qn:
            return self.new_register_qn[cell.name][source[1]]
        if cell.kind != "comb":
            raise PlanError(f"new netlist: {cell.name} pin {source[1]} ({cell.kind}) matches no start net")
        return None

    def copy_cell(self, cell):
        pins = {pin: self.net_map[cell.pins[pin]] for pin in cell.lib.inputs}
        outputs = {pin: self.add_net() for pin in cell.lib.outputs if pin in cell.pins}
        pins.update(outputs)
        self.add_cell(cell.master, pins, cell.name)
        for pin, name in outputs.items():
            self.net_map[cell.pins[pin]] = name

    def estimate(self, net, memo):
        """Cells that resolving a new netlist's net would add, counting shared logic again."""
        if net in self.net_map:
            return 0
        if net in memo:
            return memo[net]
        memo[net] = 0
        cost = 0
        signatures = self.signatures[1]
        match = None
        if net not in self.new_constants and self.reliable(net):
            match = self.index.best(signatures.digest[net], signatures.flip[net], None)
        if match is not None:
            cost = 1 if match[1] and self.start.names[match[0]] not in self.inverted_names else 0
        elif net not in self.new_constants:
            cell = self.new.driver_cell(net)
            if cell is not None and cell.kind == "comb":
                inputs = self.new.inputs_of(cell)
                if cell.lib.buffer:
                    cost = self.estimate(inputs[0], memo)
                else:
                    cost = 1 + sum(self.estimate(source, memo) for source in inputs)
        memo[net] = cost
        return cost

    def find_patch(self, old, new_d):
        """Cheapest gate on the old D net that gives the new D function, or None."""
        samples_start, samples_new = self.samples
        full = self.sample_mask
        before = samples_start[old]
        after = samples_new[new_d]
        grow = before & ~after == 0
        shrink = after & ~before == 0
        if before == after or not (grow or shrink):
            return None
        memo = {}
        cheapest = {}
        # Any net of the changed registers' cones can serve, not only this one's
        for net in sorted(samples_new):
            if net == new_d:
                continue
            base = self.estimate(net, memo)
            for inverted in (False, True):
                value = samples_new[net] ^ (full if inverted else 0)
                cost = base + inverted
                if value not in cheapest or cost < cheapest[value][0]:
                    cheapest[value] = (cost, net, inverted)
        literals = [(value, cost, net, inverted) for value, (cost, net, inverted) in cheapest.items()]
        copy_cost = self.estimate(new_d, memo)
        options = []
        if grow:
            need = after & ~before
            covering = [item for item in literals if need & ~item[0] == 0]
            inside = [item for item in literals if item[0] & ~after == 0]
            options += [("o|x", (item,)) for item in covering if item[0] & ~after == 0]
            options += [("o|x&y", (first, second)) for position, first in enumerate(covering)
                        for second in covering[position + 1:] if first[0] & second[0] & ~after == 0]
            options += [("o|x|y", (first, second)) for position, first in enumerate(inside)
                        for second in inside[position + 1:] if need & ~(first[0] | second[0]) == 0]
        else:
            clear = before & ~after
            keeping = [item for item in literals if after & ~item[0] == 0]
            clearing = [item for item in literals if item[0] & clear == 0]
            options += [("o&x", (item,)) for item in keeping if item[0] & clear == 0]
            options += [("o&(x|y)", (first, second)) for position, first in enumerate(clearing)
                        for second in clearing[position + 1:] if after & ~(first[0] | second[0]) == 0]
            options += [("o&x&y", (first, second)) for position, first in enumerate(keeping)
                        for second in keeping[position + 1:] if first[0] & second[0] & clear == 0]
        options = [option for option in options if 1 + sum(item[1] for item in option[1]) < copy_cost]
        options.sort(key=lambda option: (1 + sum(item[1] for item in option[1]), option[0],
                                         [natural_key(self.new.names[item[2]]) for item in option[1]]))

        # Few patterns may reach the change (one APB address), and bits of one
        # bus agree in most of the sparse ones, so a patch is only taken once
        # its diagram equals the new D function.
        diagram = Diagram(self.options.diagram_limit)
        start_functions = Symbolic(self.start, diagram)
        new_functions = Symbolic(self.new, diagram)
        try:
            target = new_functions[new_d]
            previous = start_functions[old]
            for form, literals in options[:self.options.patch_tries]:
                values = [new_functions[net] ^ (-1 if inverted else 0) for _, _, net, inverted in literals]
                values += [0] * (2 - len(values))
                if PATCH_GATES[form][2](values[0], values[1], previous).node == target.node:
                    return form, [(net, inverted) for _, _, net, inverted in literals]
        except DiagramLimit:
            pass
        return None

    def apply_patch(self, old_name, form, literals, anchor):
        master, pins, _ = PATCH_GATES[form]
        inputs = [old_name]
        for net, inverted in literals:
            name = self.resolve(net, anchor)
            inputs.append(self.invert(name) if inverted else name)
        output = self.add_net()
        connections = dict(zip(pins, inputs))
        connections[self.library[master].outputs[0]] = output
        self.add_cell(master, connections, "patch " + form)
        return output

    def reading(self, registers):
        """Nets of the new netlist that logic drives from the given registers' outputs."""
        reached = set()
        stack = [net for cell in registers for pin, net in cell.pins.items() if pin in cell.lib.outputs]
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for index, pin in self.new.loads[net]:
                if index != "port" and self.new.cells[index].kind == "comb":
                    cell = self.new.cells[index]
                    stack.extend(cell.pins[output] for output in cell.lib.outputs if output in cell.pins)
        return reached

    def build(self, library):
        self.library = library
        for master in (self.options.inverter, self.options.tie_high, self.options.tie_low):
            if master not in library:
                raise PlanError(f"no Liberty cell {master}")
        for form, (master, pins, expected) in PATCH_GATES.items():
            lib = library.get(master)
            if lib is None or sorted(lib.inputs) != sorted(pins):
                raise PlanError(f"patch gate {master} for {form} is not in the Liberty files as expected")
            for combination in range(8):
                bits = [(combination >> place) & 1 for place in range(3)]
                given = dict(zip(pins, [bits[2], bits[0], bits[1]]))
                if lib.evaluate[lib.outputs[0]](1, *(given[pin] for pin in lib.inputs)) != expected(*bits) & 1:
                    raise PlanError(f"{master} does not compute {form}")
        start_registers = self.start.registers()
        new_registers = self.new.registers()
        errors = []
        missing = sorted(set(start_registers) - set(new_registers), key=natural_key)
        for name in missing:
            errors.append(f"start register {name} is missing from the new netlist")
        added = sorted(set(new_registers) - set(start_registers), key=natural_key)
        reading = self.reading(new_registers[name] for name in added)

        # A register whose D logic reads a new register is taken as changed even
        # when no pattern shows a difference, which is safe since its new D
        # function is then built exactly.
        changed = []
        self.differing = {}
        for name in sorted(set(new_registers) & set(start_registers), key=natural_key):
            difference = self.differing_points["reg:" + name]
            if difference or new_registers[name].pins["D"] in reading:
                changed.append(name)
                self.differing[name] = difference

        # Observed points other than register D pins
        scan = self.options.scan_pattern
        start_points = self.start.observed()
        new_points = self.new.observed()
        self.scan_points = []
        for point, net in sorted(new_points.items()):
            if point.startswith("reg:"):
                continue
            if point not in start_points:
                errors.append(f"{point} of the new netlist is not in the start netlist")
            elif net in reading:
                errors.append(f"{point} reads a new register, and an ECO of it is not planned")
            elif self.differing_points[point]:
                if scan.search(point.split(":", 1)[1]):
                    self.scan_points.append(point)
                else:
                    errors.append(f"function of {point} differs, and an ECO of it is not planned")
        for point in sorted(set(start_points) - set(new_points)):
            if not point.startswith("reg:"):
                errors.append(f"{point} of the start netlist is not in the new netlist")
        if errors:
            raise PlanError("\n".join(errors))

        # New registers' outputs first, so that copied cells can read them
        targets = sorted(added + changed, key=natural_key)
        registers = []
        for name in added:
            cell = new_registers[name]
            self.new_register_qn[name] = {pin: self.add_net() for pin in cell.lib.outputs if pin in cell.pins}

        # Old and new D cones of the changed registers, for patches on the old D
        self.sample_mask = (1 << self.options.patterns) - 1
        if self.options.patch and changed:
            roots = [[start_registers[name].pins["D"] for name in changed],
                     [new_registers[name].pins["D"] for name in changed]]
            self.samples = sample_cones([self.start, self.new], roots, self.options.patterns,
                                        f"{self.options.seed}.patch")

        # Cones
        whole = set()
        for name in targets:
            self.owner = name
            self.per_register[name] = {"copied": 0, "reused": 0}
            cell = new_registers[name]
            cone = set(self.new.cone([cell.pins["D"]])[0])
            whole |= cone
            self.per_register[name]["cone"] = len(cone)
            self.per_register[name]["kind"] = "new" if name in self.new_register_qn else "changed"
            if name in self.differing:
                self.per_register[name]["differing_patterns"] = self.differing[name]
            anchor = self.anchor(name)
            patch = None
            if name not in self.new_register_qn and self.options.patch:
                old_net = start_registers[name].pins["D"]
                patch = self.find_patch(old_net, cell.pins["D"])
            if patch is not None:
                d_net = self.apply_patch(self.start.names[old_net], patch[0], patch[1], anchor)
                self.per_register[name]["patch"] = patch[0]
            else:
                d_net = self.resolve(cell.pins["D"], anchor)
            if name in self.new_register_qn:
                source, inversions = clock_source(self.new, cell)
                if inversions % 2:
                    raise PlanError(f"{name} is clocked on the falling edge")
                registers.append(self.new_register(cell, d_net, source, start_registers, new_registers))
            else:
                old = start_registers[name]
                self.changed.append({"name": name, "master": old.master, "pin": "D",
                                     "old_net": self.start.names[old.pins["D"]], "new_net": d_net,
                                     "method": "patch " + patch[0] if patch else "cone"})
        self.whole = whole
        self.registers = registers
        self.removed, self.removed_nets = self.dead_cells()

    def placement(self, d_net, register):
        """Centre of the start cells that drive a new register's cone, in DEF units."""
        places = []
        seen = set()
        stack = [d_net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            cell = self.cell_driving.get(net)
            if cell is not None:
                stack.extend(cell["pins"][pin] for pin in self.library[cell["master"]].inputs)
                continue
            driver = self.start.driver_cell(self.start.ids[net]) if net in self.start.ids else None
            if driver is not None and driver.name in self.locations:
                places.append(self.locations[driver.name])
        if not places:
            return self.anchor(register)
        return (sum(place[0] for place in places) // len(places), sum(place[1] for place in places) // len(places))

    def new_register(self, cell, d_net, source, start_registers, new_registers):
        if source["kind"] == "gate":
            gate = self.start.by_name.get(source["instance"])
            if gate is None or gate.kind != "gate":
                raise PlanError(f"clock gate {source['instance']} of {cell.name} is not in the start netlist")
            net = self.start.names[gate.pins[source["pin"]]]
            start_source = {"kind": "gate", "instance": gate.name, "master": gate.master,
                            "pin": source["pin"], "net": net}
        else:
            net = self.start.names[self.start.port_net[source["port"]]]
            start_source = {"kind": "port", "port": source["port"], "net": net}

        # A register of the same stem, or else of the same block, on the same
        # clock source gives the leaf that the new register can share. With
        # the placement known, it is the one nearest to the cone's drivers.
        stem, index = split_index(cell.name)
        block = cell.name.split(".")[0]
        place = self.placement(d_net, cell.name) if self.locations else None
        siblings = []
        for name, other in new_registers.items():
            if name in start_registers and name.split(".")[0] == block:
                if clock_source(self.new, other)[0] == source:
                    other_stem, other_index = split_index(name)
                    other_place = self.locations.get(name)
                    distance = (abs(other_place[0] - place[0]) + abs(other_place[1] - place[1])
                                if place is not None and other_place is not None else 0)
                    siblings.append((other_stem != stem, distance, abs(other_index - index), natural_key(name), name))
        leaf = None
        if siblings:
            sibling = start_registers[min(siblings)[-1]]
            leaf = {"register": sibling.name, "net": self.start.names[sibling.pins["CLK"]]}
        pins = {"D": d_net, "CLK": net}
        pins.update(self.new_register_qn[cell.name])
        register = {"name": cell.name, "master": cell.master, "pins": pins,
                    "clock_new": source, "clock_source": start_source, "clock_leaf": leaf}
        if place is not None:
            register["place_um"] = [place[0] / self.database_units, place[1] / self.database_units]
        return register

    def dead_cells(self):
        start = self.start
        live = [len(loads) for loads in start.loads]
        for cell in self.new_cells:
            for pin, net in cell["pins"].items():
                lib = self.library[cell["master"]]
                if lib.directions.get(pin) == "input" and net in start.ids:
                    live[start.ids[net]] += 1
        for register in self.registers:
            if register["pins"]["D"] in start.ids:
                live[start.ids[register["pins"]["D"]]] += 1
        pending = []
        for change in self.changed:
            old = start.ids[change["old_net"]]
            live[old] -= 1
            pending.append(old)
            if change["new_net"] in start.ids:
                live[start.ids[change["new_net"]]] += 1
        dead = set()
        while pending:
            net = pending.pop()
            if live[net] > 0:
                continue
            cell = start.driver_cell(net)
            if cell is None or cell.index in dead or cell.kind != "comb":
                continue
            outputs = [cell.pins[pin] for pin in cell.lib.outputs if pin in cell.pins]
            if any(live[output] > 0 or output in start.clock_nets for output in outputs):
                continue
            dead.add(cell.index)
            for source in start.inputs_of(cell):
                live[source] -= 1
                pending.append(source)
        removed = sorted((start.cells[index] for index in dead), key=lambda cell: natural_key(cell.name))
        nets = sorted({start.names[cell.pins[pin]] for cell in removed for pin in cell.lib.outputs
                       if pin in cell.pins}, key=natural_key)
        return [{"name": cell.name, "master": cell.master} for cell in removed], nets

    def plan(self):
        copied = Counter(cell["master"] for cell in self.new_cells)
        reused = list(self.reused.values())
        summary = {
            "new_registers": len(self.registers),
            "changed_registers": len(self.changed),
            "changed_registers_patched": sum(1 for change in self.changed if change["method"] != "cone"),
            "cone_cells_whole": len(self.whole),
            "cone_cells_whole_without_buffers": sum(1 for index in self.whole
                                                    if not self.new.cells[index].lib.buffer),
            "cells_copied": len(self.new_cells),
            "cells_copied_by_master": dict(sorted(copied.items())),
            "reused_nets": len(reused),
            "reused_nets_inverted": sum(1 for item in reused if item["inverted"]),
            "cells_removed": len(self.removed),
            "cells_removed_by_master": dict(sorted(Counter(cell["master"] for cell in self.removed).items())),
            "fewest_differing_patterns": min(self.differing.values(), default=None),
            "scan_points_kept": self.scan_points,
            "per_register": {name: self.per_register[name]
                             for name in sorted(self.per_register, key=natural_key)},
        }
        return {
            "design": self.options.top,
            "start": os.path.abspath(self.options.start),
            "new": os.path.abspath(self.options.new),
            "patterns": self.signatures[1].total,
            "seed": self.options.seed,
            "new_cells": self.new_cells,
            "new_nets": self.new_nets,
            "new_registers": self.registers,
            "changed_registers": self.changed,
            "removed_cells": self.removed,
            "removed_nets": self.removed_nets,
            "reused_nets": sorted(reused, key=lambda item: natural_key(item["net"])),
            "summary": summary,
        }


# ============================================================================
# Plan check
# ============================================================================

def apply_plan(start, plan, library):
    """The start design with the plan applied, as a new Design."""
    design = start.design
    removed = {cell["name"] for cell in plan["removed_cells"]}
    changed = {change["name"]: change for change in plan["changed_registers"]}
    existing = set(start.by_name)
    instances = []
    problems = []
    for name in removed:
        if name not in existing:
            problems.append(f"removed cell {name} is not in the start netlist")
        elif start.by_name[name].kind != "comb":
            problems.append(f"removed cell {name} is a {start.by_name[name].kind}")
    for name, master, pins in design.instances:
        if name in removed:
            continue
        if name in changed:
            change = changed.pop(name)
            if pins.get(change["pin"]) != change["old_net"]:
                problems.append(f"{name} pin {change['pin']} is on {pins.get(change['pin'])}, "
                                f"not {change['old_net']}")
            pins = dict(pins)
            pins[change["pin"]] = change["new_net"]
        instances.append((name, master, pins))
    problems += [f"changed register {name} is not in the start netlist" for name in changed]
    known_nets = set(start.names) | set(plan["new_nets"])
    for item in plan["new_cells"] + plan["new_registers"]:
        if item["name"] in existing:
            problems.append(f"new instance {item['name']} is already in the start netlist")
        if item["master"] not in library:
            problems.append(f"new instance {item['name']} has no Liberty cell {item['master']}")
        for pin, net in item["pins"].items():
            if net not in known_nets:
                problems.append(f"{item['name']} pin {pin} is on unknown net {net}")
        instances.append((item["name"], item["master"], dict(item["pins"])))
    if problems:
        raise PlanError("plan does not apply:\n  " + "\n  ".join(problems[:20]))
    return Design(design.inputs, design.outputs, design.port_nets, instances)


def check_plan(start, new, plan, library, options, seed):
    """Simulates the patched start netlist against the new one; returns problems."""
    patched = Netlist("patched", apply_plan(start, plan, library), library,
                      box_directions=start.box_directions, clock_pin=options.clock_pattern, boxes=options.box_pattern)
    problems = []
    floating = {start.names[net] for net in start.floating}
    problems += [f"net {patched.names[net]} has loads but no driver" for net in patched.floating
                 if patched.names[net] not in floating]
    dangling = set(plan["new_nets"]) - {patched.names[net] for net in range(len(patched.names))
                                        if patched.driver[net] is not None}
    problems += [f"new net {name} has no driver" for name in sorted(dangling, key=natural_key)]
    patched_registers = patched.registers()
    new_registers = new.registers()
    for name in sorted(set(patched_registers) ^ set(new_registers), key=natural_key):
        side = "patched" if name in patched_registers else "new"
        problems.append(f"register {name} is only in the {side} netlist")
    if problems:
        return problems, {}

    # Proof of every ECO register's D, where the diagrams stay small
    proved = 0
    undecided = []
    targets = [item["name"] for item in plan["new_registers"] + plan["changed_registers"]]
    for name in sorted(targets, key=natural_key):
        result = proven_equal(patched, patched_registers[name].pins["D"], new, new_registers[name].pins["D"],
                              options.diagram_limit)
        if result is None:
            undecided.append(name)
        elif result:
            proved += 1
        else:
            problems.append(f"reg:{name} differs from the new netlist (decision diagrams)")

    patched_points = patched.observed()
    new_points = new.observed()
    start_points = start.observed()
    scan_points = set(plan["summary"]["scan_points_kept"])
    pairs = []
    for point, net in sorted(patched_points.items()):
        if point in scan_points:
            pairs.append((point, 0, net, 2, start_points[point]))
        elif point in new_points:
            pairs.append((point, 0, net, 1, new_points[point]))
        else:
            problems.append(f"{point} is not in the new netlist")
    differing, _ = run_rounds([patched, new, start], options.check_patterns, seed, pairs)
    for point, *_ in pairs:
        if differing[point]:
            problems.append(f"{point} differs from the reference in {differing[point]} "
                            f"of {options.check_patterns} patterns")
    return problems, {"compared": len(pairs), "proved": proved, "undecided": undecided}


# ============================================================================
# Report
# ============================================================================

def print_summary(plan, elapsed):
    summary = plan["summary"]
    print("eco cones:")
    rows = [
        ("New registers", summary["new_registers"]),
        ("Changed registers", summary["changed_registers"]),
        ("  patched on their old D", summary["changed_registers_patched"]),
        ("  fewest patterns that differ", summary["fewest_differing_patterns"]),
        ("Cone cells if copied whole", summary["cone_cells_whole"]),
        ("  of which not buffers", summary["cone_cells_whole_without_buffers"]),
        ("Cells copied", summary["cells_copied"]),
        ("Start nets reused", summary["reused_nets"]),
        ("  of them through an inverter", summary["reused_nets_inverted"]),
        ("Cells removed", summary["cells_removed"]),
        ("Run time (s)", f"{elapsed:.1f}"),
    ]
    for label, value in rows:
        print(f"  {label:<32} {value:>8}")
    for title, counts in (("Cells copied by master", summary["cells_copied_by_master"]),
                          ("Cells removed by master", summary["cells_removed_by_master"])):
        print(f"  {title}:")
        for master, number in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            print(f"    {master:<30} {number:>6}")
    if summary["scan_points_kept"]:
        print(f"  Scan points kept from the start netlist: {len(summary['scan_points_kept'])}")
    print(f"  {'Register':<48} {'kind':<8} {'cone':>6} {'copied':>7} {'reused':>7} {'differ':>7}  patch")
    for name, figures in summary["per_register"].items():
        print(f"  {name:<48} {figures['kind']:<8} {figures['cone']:>6} {figures['copied']:>7} "
              f"{figures['reused']:>7} {figures.get('differing_patterns', ''):>7}  {figures.get('patch', '')}")


# ============================================================================
# Main
# ============================================================================

def liberty_paths(options):
    paths = set()
    for pattern in options.liberty or [LIBERTY_GLOB]:
        paths.update(glob.glob(pattern))
    if options.libraries:
        with open(options.libraries) as handle:
            paths.update(line.strip() for line in handle if line.strip())
    missing = [path for path in paths if not os.path.exists(path)]
    if missing or not paths:
        raise PlanError(f"Liberty files missing: {', '.join(sorted(missing)) or options.liberty or LIBERTY_GLOB}")
    return sorted(paths)


def load(options):
    library = read_liberty(liberty_paths(options))
    start = Netlist("start", read_design(options.start, options.top, library), library,
                    clock_pin=options.clock_pattern, boxes=options.box_pattern)
    new = Netlist("new", read_design(options.new, options.top, library), library,
                  box_directions=start.box_directions, clock_pin=options.clock_pattern, boxes=options.box_pattern)
    for netlist in (start, new):
        if netlist.floating:
            names = ", ".join(netlist.names[net] for net in netlist.floating[:5])
            print(f"eco cones: {netlist.label} netlist has {len(netlist.floating)} undriven loaded nets "
                  f"({names})", file=sys.stderr)
    return library, start, new


def broken_copies(plan):
    """Two wrong plans: one copied cell left out, one copied pin moved to another reused net."""
    copies = [index for index, cell in enumerate(plan["new_cells"]) if cell["origin"] not in ("inverter", "tie")]
    if not copies:
        return []
    results = []
    dropped = json.loads(json.dumps(plan))
    victim = dropped["new_cells"].pop(copies[len(copies) // 2])
    results.append((f"without copied cell {victim['name']} ({victim['master']})", dropped))

    reused = [item["net"] for item in plan["reused_nets"]]
    for index in copies:
        cell = plan["new_cells"][index]
        for pin, net in sorted(cell["pins"].items()):
            if net in reused:
                others = [other for other in reused if other != net]
                if not others:
                    continue
                moved = json.loads(json.dumps(plan))
                moved["new_cells"][index]["pins"][pin] = others[0]
                results.append((f"with {cell['name']} pin {pin} moved from {net} to {others[0]}", moved))
                return results
    return results


def main():
    parser = argparse.ArgumentParser(description="Functional ECO cones for the routed tile.")
    parser.add_argument("--start", required=True, help="routed netlist (write_verilog)")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--libraries", help="file listing the synthesis Liberty files")
    parser.add_argument("--liberty", action="append",
                        help=f"further Liberty files, a glob that can be repeated (default {LIBERTY_GLOB})")
    parser.add_argument("--def", dest="def_path", help="routed DEF, to prefer start nets near the cone")
    parser.add_argument("--plan", required=True, help="plan to write (JSON), or to read with --check")
    parser.add_argument("--check", action="store_true", help="only check an existing plan")
    parser.add_argument("--self-test", action="store_true",
                        help="also show that the check rejects two broken copies of the plan")
    parser.add_argument("--top", default="plb_tile")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--check-patterns", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-seed", type=int, help="default: a fresh seed, printed")
    parser.add_argument("--min-ones", type=int, default=64,
                        help="ones and zeros that a signature needs to be matched")
    parser.add_argument("--scan-pins", default=r"(^|/)scan_(in|out)\b",
                        help="ports and partition pins that scan stitching changes")
    parser.add_argument("--black-boxes", default=r"^(plb_part|fakeram.*)$", help="masters kept as black boxes")
    parser.add_argument("--clock-pins", default=r"(^|/|_)clk$", help="clock pins of partitions and macros")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--no-patch", dest="patch", action="store_false",
                        help="copy changed registers' cones whole instead of patching their old D")
    parser.add_argument("--patch-tries", type=int, default=50, help="patch candidates proved per register")
    parser.add_argument("--diagram-limit", type=int, default=200000, help="decision diagram nodes per proof")
    parser.add_argument("--cell-prefix", default="eco_cell_")
    parser.add_argument("--net-prefix", default="eco_net_")
    options = parser.parse_args()
    options.scan_pattern = re.compile(options.scan_pins)
    options.clock_pattern = re.compile(options.clock_pins)
    options.box_pattern = re.compile(options.black_boxes)
    check_seed = options.check_seed if options.check_seed is not None else random.SystemRandom().randrange(1 << 30)
    began = time.time()

    try:
        library, start, new = load(options)
        if options.check:
            with open(options.plan) as handle:
                plan = json.load(handle)
        else:
            start_points = start.observed()
            pairs = [(point, 0, start_points[point], 1, net)
                     for point, net in new.observed().items() if point in start_points]
            differing, signatures = run_rounds([start, new], options.patterns, options.seed, pairs, keep=True)
            locations, units = read_locations(options.def_path) if options.def_path else ({}, 1)
            planner = Planner(start, new, signatures, differing, options, locations, units)
            planner.build(library)
            plan = planner.plan()
            with open(options.plan, "w") as handle:
                json.dump(plan, handle, indent=1)
                handle.write("\n")
            print_summary(plan, time.time() - began)

        try:
            problems, figures = check_plan(start, new, plan, library, options, check_seed)
        except PlanError as error:
            problems = [str(error)]
        if problems:
            # A rejected plan is moved aside, so that make does not take it as built
            if not options.check:
                os.replace(options.plan, options.plan + ".rejected")
            print(f"eco cones: FAIL: the plan does not give the new netlist's function "
                  f"(check seed {check_seed}):", file=sys.stderr)
            for problem in problems[:20]:
                print(f"  {problem}", file=sys.stderr)
            if len(problems) > 20:
                print(f"  and {len(problems) - 20} more", file=sys.stderr)
            return 1
        print(f"eco cones: check passed, {figures['compared']} points equal in {options.check_patterns} patterns "
              f"(check seed {check_seed}), {figures['proved']} of "
              f"{figures['proved'] + len(figures['undecided'])} ECO registers proved")
        if figures["undecided"]:
            print(f"eco cones: left to simulation, beyond {options.diagram_limit} diagram nodes: "
                  f"{', '.join(figures['undecided'])}")

        if options.self_test:
            broken = broken_copies(plan)
            if len(broken) < 2:
                print("eco cones: FAIL: the plan has too few copied cells for the self-test", file=sys.stderr)
                return 1
            for label, copy in broken:
                try:
                    problems, _ = check_plan(start, new, copy, library, options, check_seed)
                except PlanError as error:
                    problems = [str(error)]
                if not problems:
                    print(f"eco cones: FAIL: the check passed the plan {label}", file=sys.stderr)
                    return 1
                print(f"eco cones: self-test: the plan {label} is rejected: {problems[0]}")
    except (PlanError, OSError, json.JSONDecodeError) as error:
        print(f"eco cones: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"eco cones: {time.time() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

# Numpy's BLAS starts one thread a core on import although nothing here uses it.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy as np  # noqa: E402

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
HELD_LOW = ("scan_en", "test_mode")
SCAN_PORTS = ("scan_in", "scan_out")
CHANGED_UNITS = ("u_apb_regs", "u_loop_engine_0", "u_loop_engine_1")
CLOCK_GATES = {
    "u_clock_gen.u_gate_clk.u_cell": "clk",
    "u_clock_gen.u_gate_d2.u_cell": "clk_d2",
    "u_clock_gen.u_gate_d4.u_cell": "clk_d4",
}
BIASES = np.array([0.5, 0.1, 0.9, 0.02, 0.98])
BLOCK = 64
MIN_HITS = 16
PROOF_INPUTS = 16
ATTEMPTS = 3
INVERTER = "INVx1_ASAP7_75t_R"
PATCH_GATES = {
    "or": ["OR2x2_ASAP7_75t_R", "OR3x1_ASAP7_75t_R", "OR4x1_ASAP7_75t_R", "OR5x1_ASAP7_75t_R"],
    "and": ["AND2x2_ASAP7_75t_R", "AND3x1_ASAP7_75t_R", "AND4x1_ASAP7_75t_R", "AND5x1_ASAP7_75t_R"],
    "ao21": ["AO21x1_ASAP7_75t_R"],
    "oa21": ["OA21x2_ASAP7_75t_R"],
}


# LIBERTY

GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', re.M)
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]")


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.direction = {}
        self.clocks = set()
        self.functions = {}
        self.buses = {}
        self.ff = None
        self.latch = False
        self.clock_gate = False
        self.kind = None

    @property
    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unparsed function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or peek()[0].isalnum() or peek()[0] == "_"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return tree


def variables_of(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables_of(child, found)
    return found


def emit(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {emit(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({emit(tree[1], names)} {operator} {emit(tree[2], names)})"


# bit-parallel evaluator
def compile_function(text, variables=None):
    tree = parse_function(text)
    variables = variables_of(tree) if variables is None else list(variables)
    names = {name: f"v{index}" for index, name in enumerate(variables)}
    missing = set(variables_of(tree)) - set(names)
    if missing:
        raise ValueError(f"function {text!r} uses {sorted(missing)}")
    arguments = "".join(f", {names[name]}" for name in variables)
    return variables, eval(f"lambda M{arguments}: {emit(tree, names)}")


def read_types(text):
    types = {}
    current = None
    for line in text.splitlines():
        group = GROUP.match(line)
        if group and group.group(1) == "type":
            current = types.setdefault(group.group(2), {})
            continue
        if current is not None:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                current[attribute.group(1)] = attribute.group(2)
            if "}" in line:
                current = None
    bits = {}
    for name, fields in types.items():
        if "bit_from" in fields:
            first, last = int(fields["bit_from"]), int(fields["bit_to"])
            step = -1 if first >= last else 1
            bits[name] = list(range(first, last + step, step))
    return bits


def read_cell(name, text, types):
    cell = Cell(name)
    stack = []
    context = None
    for line in text.splitlines():
        group = GROUP.match(line)
        opens, closes = line.count("{"), line.count("}")
        if group:
            kind, label = group.groups()
            owner = False
            if kind == "bus" or (kind == "pin" and context is None):
                context = (kind, label)
                owner = True
            elif kind == "ff":
                cell.ff = {"vars": [part.strip() for part in label.split(",")]}
            elif kind == "latch":
                cell.latch = True
            stack.append((kind, owner))
            stack.extend([("", False)] * (opens - 1))
        else:
            stack.extend([("", False)] * opens)
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                key, value = attribute.groups()
                where = stack[-1][0]
                if where == "cell" and key == "area":
                    cell.area = float(value)
                elif where == "cell" and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif where in ("pin", "bus") and stack[-1][1]:
                    pins = cell.buses.get(context[1], [context[1]])
                    if key == "bus_type":
                        pins = [f"{context[1]}[{bit}]" for bit in types[value]]
                        cell.buses[context[1]] = pins
                        for pin in pins:
                            cell.direction[pin] = cell.direction.get(context[1], "input")
                    elif key == "direction":
                        for pin in pins:
                            cell.direction[pin] = value
                        cell.direction[context[1]] = value
                    elif key == "clock" and value == "true":
                        cell.clocks.update(pins)
                    elif key == "function":
                        cell.functions[context[1]] = value
                elif where == "ff" and key in ("clocked_on", "next_state", "clear", "preset"):
                    cell.ff[key] = value
        for _ in range(closes):
            if stack:
                kind, owner = stack.pop()
                if owner:
                    context = None
    for bus in cell.buses:
        cell.direction.pop(bus, None)
    classify(cell)
    return cell


def classify(cell):
    outputs = cell.outputs
    if cell.ff:
        ff = cell.ff
        ff["next"] = compile_function(ff["next_state"])
        cell.clocks.update(variables_of(parse_function(ff["clocked_on"])))
        ff["outputs"] = {pin: compile_function(cell.functions[pin], ff["vars"]) for pin in outputs}
        variables, function = ff["next"]
        if "D" not in variables:
            raise ValueError(f"{cell.name}: flop without a D pin")
        probe = function(1, *[1 if name == "D" else 0 for name in variables])
        ff["inverted"] = probe == 0
        ff["other"] = [pin for pin in cell.inputs if pin not in variables and pin not in cell.clocks]
        cell.kind = "flop"
    elif cell.latch:
        cell.kind = "latch"
    elif cell.clock_gate:
        cell.kind = "clock_gate"
    elif not outputs:
        cell.kind = "physical"
    elif all(pin in cell.functions for pin in outputs):
        cell.kind = "logic"
        cell.compiled = {pin: compile_function(cell.functions[pin]) for pin in outputs}
        if not cell.inputs and all(not variables for variables, _ in cell.compiled.values()):
            cell.kind = "tie"
            cell.constant = {pin: function(1) for pin, (_, function) in cell.compiled.items()}
        cell.buffer = (len(cell.inputs) == 1 and len(outputs) == 1
                       and re.sub(r"[\s()]", "", cell.functions[outputs[0]]) == cell.inputs[0])
    else:
        cell.kind = "macro"


def read_liberty(paths, needed):
    library = {}
    for path in paths:
        text = Path(path).read_text()
        starts = list(CELL_START.finditer(text))
        types = read_types(text[:starts[0].start()] if starts else text)
        for index, start in enumerate(starts):
            name = start.group(1)
            if name in needed and name not in library:
                end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                library[name] = read_cell(name, text[start.start():end], types)
    return library


# VERILOG

INSTANCE = re.compile(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\\\S+\s|[\w$]+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
REFERENCE = re.compile(r"(\\\S+|[\w$]+)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"(\d+)'([bBhHdD])([0-9a-fA-F_xXzZ]+)$")


def bit_range(first, last):
    step = -1 if first >= last else 1
    return range(first, last + step, step)


class Netlist:
    def __init__(self):
        self.module = ""
        self.ports = {}
        self.ranges = {}
        self.insts = {}

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            found = []
            for part in expression[1:-1].split(","):
                found += self.bits(part)
            return found
        constant = CONSTANT.match(expression)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3)
            value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        reference = REFERENCE.match(expression)
        if not reference:
            raise ValueError(f"unparsed connection {expression!r}")
        name = reference.group(1).lstrip("\\")
        if reference.group(2) is None:
            if name in self.ranges:
                return [f"{name}[{bit}]" for bit in bit_range(*self.ranges[name])]
            return [name]
        if reference.group(3) is None:
            return [f"{name}[{reference.group(2)}]"]
        return [f"{name}[{bit}]" for bit in bit_range(int(reference.group(2)), int(reference.group(3)))]

    def copy(self):
        other = Netlist()
        other.module = self.module
        other.ports = dict(self.ports)
        other.ranges = dict(self.ranges)
        other.insts = {name: [master, dict(pins)] for name, (master, pins) in self.insts.items()}
        return other


def read_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    raw = {}
    modules = 0

    # statements
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            modules += 1
            netlist.module = re.match(r"module\s+(\\\S+|[\w$]+)", statement).group(1).lstrip("\\")
            continue
        if word in ("input", "output", "inout", "wire"):
            kind, first, last, names = DECLARATION.match(statement).groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if first is not None:
                    netlist.ranges[name] = (int(first), int(last))
                    bits = [f"{name}[{bit}]" for bit in bit_range(int(first), int(last))]
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        netlist.ports[bit] = kind
            continue
        if word == "assign":
            raise ValueError(f"{path}: assign statements are not handled ({statement[:60]})")
        instance = INSTANCE.match(statement)
        if not instance:
            raise ValueError(f"{path}: unparsed statement {statement[:80]!r}")
        master, name, body = instance.groups()
        raw[name.lstrip("\\")] = (master, CONNECTION.findall(body))
    if modules != 1:
        raise ValueError(f"{path}: expected one flat module, found {modules}")

    # connections by bit
    for name, (master, connections) in raw.items():
        netlist.insts[name] = [master, {pin.strip().lstrip("\\"): netlist.bits(expression)
                                        for pin, expression in connections}]
    return netlist


# Fillers and taps have no Liberty; any other cell without one stops the run.
def bind(netlist, library):
    missing = sorted({master for master, pins in netlist.insts.values() if master not in library and pins})
    if missing:
        raise ValueError(f"cells without Liberty: {', '.join(missing)}")
    for master, _ in netlist.insts.values():
        if master not in library:
            library[master] = Cell(master)
            library[master].kind = "physical"
    for name, record in netlist.insts.items():
        cell = library[record[0]]
        pins = {}
        for pin, bits in record[1].items():
            if pin in cell.buses:
                if len(bits) != len(cell.buses[pin]):
                    raise ValueError(f"{name}: {pin} has {len(bits)} bits, the cell {len(cell.buses[pin])}")
                pins.update(zip(cell.buses[pin], bits))
            elif pin in cell.direction:
                if len(bits) > 1:
                    raise ValueError(f"{name}: {len(bits)} bits on scalar pin {pin}")
                if bits:
                    pins[pin] = bits[0]
            else:
                raise ValueError(f"{name}: {record[0]} has no pin {pin}")
        record[1] = pins


# DESIGN

def unit_of(name):
    return name.split(".", 1)[0] if "." in name else name


def is_scan_endpoint(key):
    base = re.sub(r"\[\d+\]$", "", key.split("/")[-1].split(":")[-1])
    return base in SCAN_PORTS


class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.source = {}
        self.gate = {}
        self.endpoints = {}
        self.floating = set()
        self.registers = {}

        # ports
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[bit] = ("<port>", bit)
                self.source[bit] = ("input", f"in:{bit}")
            else:
                self.loads[bit].append(("<port>", bit))
                self.endpoints[f"out:{bit}"] = ("net", bit)

        # cells
        for name, (master, pins) in netlist.insts.items():
            cell = library[master]
            if cell.kind == "physical":
                continue
            if cell.kind == "latch":
                raise ValueError(f"{name}: latches are not handled")
            for pin, net in pins.items():
                if cell.direction[pin] == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers ({self.driver[net][0]}, {name})")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if cell.kind == "flop":
                self.add_flop(name, cell, pins)
            elif cell.kind == "clock_gate":
                for pin in cell.outputs:
                    if pin in pins:
                        self.source[pins[pin]] = ("leaf", f"pin:{name}/{pin}")
                for pin in cell.inputs:
                    if pin not in cell.clocks and pin in pins:
                        self.endpoints[f"pin:{name}/{pin}"] = ("net", pins[pin])
            elif cell.kind == "macro":
                for pin in cell.outputs:
                    if pin in pins:
                        self.source[pins[pin]] = ("leaf", f"pin:{name}/{pin}")
                for pin in cell.inputs:
                    if pin not in cell.clocks and pin in pins:
                        self.endpoints[f"pin:{name}/{pin}"] = ("net", pins[pin])
            elif cell.kind == "tie":
                for pin, net in pins.items():
                    self.source[net] = ("const", cell.constant[pin])
            else:
                for pin in cell.outputs:
                    if pin not in pins:
                        continue
                    variables, function = cell.compiled[pin]
                    inputs = []
                    for variable in variables:
                        if variable not in pins:
                            raise ValueError(f"{name}: input {variable} is not connected")
                        inputs.append(pins[variable])
                    self.gate[pins[pin]] = (function, inputs)

        # constants and undriven nets
        for net in self.loads:
            if net.startswith("1'b"):
                self.source[net] = ("const", int(net[3]))
                self.driver[net] = ("<const>", net)
            elif net not in self.driver:
                self.floating.add(net)
        self.order = self.topological()

    def add_flop(self, name, cell, pins):
        ff = cell.ff
        self.registers[name] = cell
        for pin, (variables, function) in ff["outputs"].items():
            if pin in pins:
                self.source[pins[pin]] = ("flop", f"reg:{name}", ff["inverted"], function)
        variables, function = ff["next"]
        self.endpoints[f"reg:{name}"] = ("next", function, [pins.get(pin) for pin in variables], ff["inverted"])
        for pin in ff["other"]:
            if pin in pins:
                self.endpoints[f"pin:{name}/{pin}"] = ("net", pins[pin])

    def topological(self):
        waiting = {}
        users = defaultdict(list)
        ready = []
        for net, (_, inputs) in self.gate.items():
            count = 0
            for source in set(inputs):
                if source in self.gate:
                    users[source].append(net)
                    count += 1
            waiting[net] = count
            if count == 0:
                ready.append(net)
        order = []
        while ready:
            net = ready.pop()
            order.append(net)
            for user in users[net]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gate):
            raise ValueError(f"combinational loop through {len(self.gate) - len(order)} nets")
        return order

    def leaf_keys(self):
        return {source[1] for source in self.source.values() if source[0] != "const"}

    def source_value(self, source, leaves, mask):
        kind = source[0]
        if kind == "const":
            return mask if source[1] else 0
        if kind == "flop":
            state = leaves[source[1]]
            first = state ^ mask if source[2] else state
            return source[3](mask, first, first ^ mask)
        return leaves[source[1]]

    def simulate(self, leaves, mask):
        values = dict.fromkeys(self.floating, 0)
        for net, source in self.source.items():
            values[net] = self.source_value(source, leaves, mask)
        for net in self.order:
            function, inputs = self.gate[net]
            values[net] = function(mask, *[values[source] for source in inputs])
        return values

    def endpoint_value(self, key, values, mask):
        endpoint = self.endpoints[key]
        if endpoint[0] == "net":
            return values[endpoint[1]]
        _, function, nets, inverted = endpoint
        value = function(mask, *[0 if net is None else values[net] for net in nets])
        return value ^ mask if inverted else value

    def endpoint_nets(self, key):
        endpoint = self.endpoints[key]
        if endpoint[0] == "net":
            return [endpoint[1]]
        return [net for net in endpoint[2] if net is not None]

    def cone_values(self, nets, leaves, mask):
        values = {}
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net in self.source:
                values[net] = self.source_value(self.source[net], leaves, mask)
            elif net in self.gate:
                function, inputs = self.gate[net]
                pending = [source for source in inputs if source not in values]
                if pending:
                    stack.extend(pending)
                    continue
                values[net] = function(mask, *[values[source] for source in inputs])
            else:
                values[net] = 0
            stack.pop()
        return values

    # leaf support, capped
    def supports(self, limit):
        found = {}
        for net, source in self.source.items():
            if source[0] == "const" or (source[0] == "input" and source[1][3:] in HELD_LOW):
                found[net] = frozenset()
            else:
                found[net] = frozenset([source[1]])
        for net in self.floating:
            found[net] = frozenset()
        for net in self.order:
            merged = set()
            for source in self.gate[net][1]:
                part = found[source]
                if part is None:
                    merged = None
                    break
                merged |= part
                if len(merged) > limit:
                    merged = None
                    break
            found[net] = None if merged is None else frozenset(merged)
        return found

    def depends_on(self, keys):
        found = {net: source[0] != "const" and source[1] in keys for net, source in self.source.items()}
        for net in self.floating:
            found[net] = False
        for net in self.order:
            found[net] = any(found[source] for source in self.gate[net][1])
        return found

    def held_support(self):
        held = {net: source[0] == "input" and source[1][3:] in HELD_LOW for net, source in self.source.items()}
        for net in self.floating:
            held[net] = False
        for net in self.order:
            held[net] = any(held[source] for source in self.gate[net][1])
        return held

    def clock_nets(self):
        seeds = []
        for name, (master, pins) in self.netlist.insts.items():
            cell = self.library[master]
            seeds += [pins[pin] for pin in cell.clocks if pin in pins]
        found = set()
        while seeds:
            net = seeds.pop()
            if net in found:
                continue
            found.add(net)
            if net in self.gate:
                seeds.extend(self.gate[net][1])
        return found

    def buffer_depth(self, net):
        depth = 0
        while net in self.driver and self.driver[net][0] not in ("<port>", "<const>"):
            inst, _ = self.driver[net]
            master, pins = self.netlist.insts[inst]
            cell = self.library[master]
            if cell.kind != "logic" or not cell.buffer:
                break
            depth += 1
            net = pins[cell.inputs[0]]
        return depth, net

    def clock_domain(self, register):
        master, pins = self.netlist.insts[register]
        clocks = [pin for pin in self.library[master].clocks if pin in pins]
        if not clocks:
            return None
        _, root = self.buffer_depth(pins[clocks[0]])
        driver = self.driver.get(root)
        if driver is None:
            return None
        if driver[0] == "<port>":
            return driver[1]
        return CLOCK_GATES.get(driver[0], driver[0])

    def clock_root(self, domain):
        if domain in self.netlist.ports:
            return domain
        for name, clock in CLOCK_GATES.items():
            if clock == domain and name in self.netlist.insts:
                master, pins = self.netlist.insts[name]
                return pins[self.library[master].outputs[0]]
        raise ValueError(f"no root net for clock {domain}")


# STIMULUS

def bus_of(key):
    kind, _, name = key.partition(":")
    if kind == "reg":
        name = re.sub(r"\$.*$", "", name)
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return f"{kind}:{match.group(1)}", int(match.group(2))
    return key, 0


# Patterns come in blocks of 64. In each block every bus (port bus, register bank, macro pin bus) takes one of
# five modes: fair bits, a bias drawn for each bit, one bias for the whole bus, or a word with at most three
# ones or three zeros. The sparse words reach address decodes that fair bits almost never hit.
def stimulus(keys, width, seed):
    generator = np.random.default_rng(seed)
    blocks = width // BLOCK
    groups = defaultdict(list)
    for key in keys:
        bus, index = bus_of(key)
        groups[bus].append((index, key))
    leaves = {}
    for bus in sorted(groups):
        members = [key for _, key in sorted(groups[bus])]
        count = len(members)
        mode = generator.integers(0, 5, blocks)
        bias = np.full((blocks, count), 0.5)
        bias = np.where((mode == 1)[:, None], BIASES[generator.integers(0, 5, (blocks, count))], bias)
        bias = np.where((mode == 2)[:, None], BIASES[generator.integers(0, 5, blocks)][:, None], bias)
        bits = generator.random((blocks, BLOCK, count)) < bias[:, None, :]

        # sparse words
        weight = generator.integers(0, 4, (blocks, BLOCK))
        places = generator.integers(0, count, (blocks, BLOCK, 3))
        sparse = np.zeros((blocks, BLOCK, count), dtype=bool)
        for draw in range(3):
            block, pattern = np.nonzero(weight > draw)
            sparse[block, pattern, places[block, pattern, draw]] = True
        bits = np.where((mode == 3)[:, None, None], sparse, bits)
        bits = np.where((mode == 4)[:, None, None], ~sparse, bits)
        packed = np.packbits(bits.reshape(width, count).T, axis=1, bitorder="little")
        for key, row in zip(members, packed):
            leaves[key] = int.from_bytes(row.tobytes(), "little")
    for port in HELD_LOW:
        for key in keys:
            if bus_of(key)[0] == f"in:{port}":
                leaves[key] = 0
    return leaves


def truth_tables(count):
    index = np.arange(1 << count, dtype=np.uint32)
    tables = []
    for bit in range(count):
        row = ((index >> bit) & 1).astype(bool)
        tables.append(int.from_bytes(np.packbits(row, bitorder="little").tobytes(), "little"))
    return tables, (1 << (1 << count)) - 1


def exercised(signature, width):
    ones = signature.bit_count()
    return min(ones, width - ones) >= MIN_HITS


# exhaustive proof
def prove(first, first_nets, first_support, second, second_nets, second_support, combine=None):
    if first_support is None or second_support is None:
        return None
    keys = sorted(first_support | second_support)
    if len(keys) > PROOF_INPUTS:
        return None
    tables, mask = truth_tables(len(keys))
    leaves = defaultdict(int, zip(keys, tables))
    left = first.cone_values(first_nets, leaves, mask)
    right = second.cone_values(second_nets, leaves, mask)
    if combine:
        return combine(left, right, mask)
    return left[first_nets[0]] == right[second_nets[0]]


def endpoint_support(design, supports, key):
    merged = set()
    for net in design.endpoint_nets(key):
        if supports.get(net) is None:
            return None
        merged |= supports[net]
    return frozenset(merged)


def bits_of(value, width):
    return np.unpackbits(np.frombuffer(value.to_bytes(width // 8, "little"), dtype=np.uint8), bitorder="little")


# The second round starts from patterns on which the two netlists differ, drawn evenly over the endpoints that
# differ, and flips a few leaves of each. A rare difference (a read of one new address, a write of one channel)
# is then seen many times and in its variants.
def focus(leaves, width, differences, count, seed):
    places = [np.flatnonzero(bits_of(difference, width)) for difference in sorted(set(differences)) if difference]
    if not places:
        return None
    generator = np.random.default_rng([seed, 1])
    chosen = generator.integers(0, len(places), count)
    base = np.zeros(count, dtype=np.int64)
    for index, found in enumerate(places):
        where = np.flatnonzero(chosen == index)
        base[where] = found[generator.integers(0, len(found), len(where))]
    flips = np.repeat(np.array([0.002, 0.01, 0.03, 0.1])[generator.integers(0, 4, count // BLOCK)], BLOCK)
    focused = {}
    for key in sorted(leaves):
        if not leaves[key]:
            focused[key] = 0
            continue
        row = bits_of(leaves[key], width)[base].astype(bool) ^ (generator.random(count) < flips)
        focused[key] = int.from_bytes(np.packbits(row, bitorder="little").tobytes(), "little")
    return focused


def endpoint_differences(first, first_values, second, second_values, mask):
    return [first.endpoint_value(key, first_values, mask) ^ second.endpoint_value(key, second_values, mask)
            for key in sorted(second.endpoints) if key in first.endpoints and not is_scan_endpoint(key)]


def compare_endpoints(old, new, width, seed, proofs=True, reference=None, hints=None):
    # random round
    reference = reference or old
    keys = sorted(old.leaf_keys() | new.leaf_keys() | reference.leaf_keys())
    leaves = stimulus(keys, width, seed)
    mask = (1 << width) - 1
    if hints:
        count, values = hints
        for key in keys:
            leaves[key] = (leaves[key] >> count << count) | values.get(key, 0)
    old_values = old.simulate(leaves, mask)
    new_values = new.simulate(leaves, mask)
    base = old_values if reference is old else reference.simulate(leaves, mask)

    # focused round
    focused = focus(leaves, width, endpoint_differences(reference, base, new, new_values, mask), width, seed)
    if focused:
        old_more = old.simulate(focused, mask)
        new_more = new.simulate(focused, mask)
        old_values = {net: value | (old_more[net] << width) for net, value in old_values.items()}
        new_values = {net: value | (new_more[net] << width) for net, value in new_values.items()}
        leaves = {key: value | (focused[key] << width) for key, value in leaves.items()}
        width *= 2
        mask = (1 << width) - 1

    # endpoints
    old_supports = old.supports(PROOF_INPUTS) if proofs else {}
    new_supports = new.supports(PROOF_INPUTS) if proofs else {}
    added = {f"reg:{name}" for name in new.registers if name not in old.registers}
    fresh = new.depends_on(added)
    differ, proved, scan = [], 0, []
    for key in sorted(new.endpoints):
        if is_scan_endpoint(key):
            scan.append(key)
            continue
        if key not in old.endpoints or any(fresh[net] for net in new.endpoint_nets(key)):
            differ.append(key)
            continue
        if old.endpoint_value(key, old_values, mask) != new.endpoint_value(key, new_values, mask):
            differ.append(key)
            continue
        if proofs:
            def same(left, right, full, key=key):
                return old.endpoint_value(key, left, full) == new.endpoint_value(key, right, full)
            result = prove(old, old.endpoint_nets(key), endpoint_support(old, old_supports, key),
                           new, new.endpoint_nets(key), endpoint_support(new, new_supports, key), same)
            if result is False:
                differ.append(key)
            elif result:
                proved += 1
    return {"differ": differ, "proved": proved, "scan": scan, "width": width, "leaves": leaves,
            "old_values": old_values, "new_values": new_values, "mask": mask,
            "old_supports": old_supports, "new_supports": new_supports, "fresh": fresh,
            "only_old": sorted(key for key in old.endpoints if key not in new.endpoints)}


# PATCH

def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# A port bit keeps its brackets in the database; any other net is escaped like an instance.
def database_net(patch, name):
    return name if name is None or name in patch.old.netlist.ports else database_name(name)


class Patch:
    def __init__(self, old, new, comparison):
        self.old = old
        self.new = new
        self.library = old.library
        self.width = comparison["width"]
        self.mask = comparison["mask"]
        self.new_values = comparison["new_values"]
        self.old_values = comparison["old_values"]
        self.fresh = comparison["fresh"]
        self.reusable = {}
        self.old_supports = comparison["old_supports"]
        self.new_supports = comparison["new_supports"]
        self.cells = {}
        self.nets = []
        self.mapped = {}
        self.copies = {}
        self.ties = {}
        self.reconnects = []
        self.removed = []
        self.generated = 0
        self.index = self.candidates(comparison["old_values"])

    # Port nets are left out because the database keeps them dont_touch, so the buffered copy of a port is
    # taken instead.
    def candidates(self, values):
        old = self.old
        clock = old.clock_nets()
        held = old.held_support()
        index = defaultdict(list)
        for net, value in values.items():
            if net in clock or held.get(net) or net in old.floating or net in old.netlist.ports:
                continue
            if old.source.get(net, ("",))[0] == "const" or value in (0, self.mask):
                continue
            index[value].append((old.buffer_depth(net)[0], net))
        return {value: [net for _, net in sorted(nets)] for value, nets in index.items()}

    def add_net(self):
        name = f"eco_hold_net_{len(self.nets) + 1}"
        self.nets.append(name)
        return name

    def add_cell(self, master, kind, name=None):
        if name is None:
            self.generated += 1
            name = f"eco_hold_{self.generated}"
        self.cells[name] = {"master": master, "kind": kind, "pins": {}}
        return name

    # A net that depends on a new register never reuses an old one, even when the patterns cannot tell them
    # apart, so a difference too rare for the patterns still ends in copied logic.
    def match(self, net):
        value = self.new_values[net]
        found = self.index.get(value)
        if not found or self.fresh[net]:
            return None
        if exercised(value, self.width):
            return found[0]
        for candidate in found:
            if prove(self.new, [net], self.new_supports.get(net), self.old, [candidate],
                     self.old_supports.get(candidate)):
                return candidate
        return None

    def cheap_match(self, net):
        if net not in self.reusable:
            value = self.new_values[net]
            self.reusable[net] = (not self.fresh[net] and value in self.index and exercised(value, self.width))
        return self.reusable[net]

    # cells a realization adds
    def cost(self, nets, limit=None):
        seen, copied = set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net in self.mapped:
                continue
            seen.add(net)
            if net in self.new.source or self.cheap_match(net):
                continue
            inst = self.new.driver[net][0]
            if inst in copied:
                continue
            copied.add(inst)
            if limit is not None and len(copied) >= limit:
                return limit
            master, pins = self.new.netlist.insts[inst]
            stack.extend(pins[name] for name in self.library[master].inputs)
        return len(copied)

    def cone(self, net):
        found, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            if current in self.new.gate and current not in self.mapped and not self.cheap_match(current):
                stack.extend(self.new.gate[current][1])
        found.discard(net)
        return sorted(found)

    # Instead of copying the whole new cone of a changed endpoint, keep its old net and correct it with one
    # gate: old | x..., old & y..., (old & y) | x, (old | x) & y, (a & b) | old or (a | b) & old, where the
    # literals are nets of the new cone or their inverses. A form is taken only when it costs fewer cells than
    # the copy and the gate's own Liberty function gives the new signature.
    def rectify(self, new_net, old_net):
        target, old = self.new_values[new_net], self.old_values.get(old_net)
        full = self.cost([new_net])
        if old is None or full <= 1 or old_net in self.old.netlist.ports:
            return None
        # literals
        literals = []
        for net in self.cone(new_net):
            value = self.new_values[net]
            if value in (0, self.mask):
                continue
            price = self.cost([net], full)
            if price < full:
                literals.append((price, net, False, value))
                literals.append((price + 1, net, True, value ^ self.mask))
        literals.sort(key=lambda literal: literal[:3])
        need, kill = target & ~old, old & ~target
        below = [literal for literal in literals if not literal[3] & ~target]
        above = [literal for literal in literals if not target & ~literal[3]]
        plans = []

        def offer(kind, pins):
            price = sum(literal[0] for _, literal in pins if literal != "old") + 1
            if price < full and (not plans or price < plans[0][0]):
                plans[:] = [(price, kind, pins)]

        def bound(*prices):
            return plans and sum(prices) + 1 >= plans[0][0]

        # old | x..., (a & b) | old
        if not kill:
            chosen, left = [], need
            for literal in below:
                if literal[3] & need == need:
                    chosen, left = [literal], 0
                    break
                if len(chosen) < 4 and literal[3] & left:
                    chosen.append(literal)
                    left &= ~literal[3]
            if not left:
                offer("or", [("", "old")] + [("", literal) for literal in chosen])
            covering = [literal for literal in literals if literal[3] & need == need]
            for index, first in enumerate(covering):
                if bound(first[0]):
                    break
                for second in covering[index + 1:]:
                    if bound(first[0], second[0]):
                        break
                    if second[1] != first[1] and not first[3] & second[3] & ~target:
                        offer("ao21", [("A1", first), ("A2", second), ("B", "old")])
                        break
        # old & y..., (a | b) & old
        if not need:
            chosen, left = [], kill
            for literal in above:
                if not literal[3] & kill:
                    chosen, left = [literal], 0
                    break
                if len(chosen) < 4 and left & ~literal[3]:
                    chosen.append(literal)
                    left &= literal[3]
            if not left:
                offer("and", [("", "old")] + [("", literal) for literal in chosen])
            sparing = [literal for literal in literals if not literal[3] & kill]
            for index, first in enumerate(sparing):
                if bound(first[0]):
                    break
                for second in sparing[index + 1:]:
                    if bound(first[0], second[0]):
                        break
                    if second[1] != first[1] and not target & ~(first[3] | second[3]):
                        offer("oa21", [("A1", first), ("A2", second), ("B", "old")])
                        break
        # (old & y) | x
        for keep in literals:
            if bound(keep[0]):
                break
            kept = old & keep[3]
            if kept & ~target:
                continue
            missing = target & ~kept
            for add in below:
                if bound(keep[0], add[0]):
                    break
                if add[3] & missing == missing:
                    offer("ao21", [("A1", "old"), ("A2", keep), ("B", add)])
                    break
        # (old | x) & y
        for keep in above:
            if bound(keep[0]):
                break
            if old & keep[3] & ~target:
                continue
            for add in literals:
                if bound(keep[0], add[0]):
                    break
                if not need & ~add[3] and not add[3] & keep[3] & ~target:
                    offer("oa21", [("A1", "old"), ("A2", add), ("B", keep)])
                    break
        return self.build_rectifier(plans[0], new_net, old_net) if plans else None

    def build_rectifier(self, plan, new_net, old_net):
        _, kind, pins = plan
        master = PATCH_GATES[kind][len(pins) - 2] if kind in ("or", "and") else PATCH_GATES[kind][0]
        cell = self.library[master]
        connections, values = {}, {}
        for index, (pin, literal) in enumerate(pins):
            pin = pin or cell.inputs[index]
            if literal == "old":
                connections[pin], values[pin] = old_net, self.old_values[old_net]
                continue
            _, net, inverted, value = literal
            realized = self.realize(net)
            if inverted:
                inverter = self.add_cell(INVERTER, "logic")
                self.cells[inverter]["pins"][self.library[INVERTER].inputs[0]] = realized
                realized = self.add_net()
                self.cells[inverter]["pins"][self.library[INVERTER].outputs[0]] = realized
            connections[pin], values[pin] = realized, value
        variables, function = cell.compiled[cell.outputs[0]]
        if function(self.mask, *[values[name] for name in variables]) != self.new_values[new_net]:
            raise ValueError(f"{kind} correction of {old_net} does not give the new function of {new_net}")
        gate = self.add_cell(master, "logic")
        self.cells[gate]["pins"].update(connections)
        output = self.add_net()
        self.cells[gate]["pins"][cell.outputs[0]] = output
        return output

    def port_copy(self, port):
        copies = sorted((depth, net) for net in self.old.driver if net != port
                        for depth, root in [self.old.buffer_depth(net)] if root == port)
        if not copies:
            raise ValueError(f"input {port} has no buffered copy in the old netlist to connect new cells to")
        return copies[0][1]

    def old_pin_net(self, inst, pin):
        net = self.old.netlist.insts[inst][1].get(pin)
        if net is None:
            net = self.add_net()
            self.reconnects.append((inst, pin, None, net))
        return net

    def tie(self, value):
        if value not in self.ties:
            masters = sorted(name for name, cell in self.library.items()
                             if cell.kind == "tie" and list(cell.constant.values()) == [value])
            name = self.add_cell(masters[0], "tie")
            net = self.add_net()
            self.cells[name]["pins"][self.library[masters[0]].outputs[0]] = net
            self.ties[value] = net
        return self.ties[value]

    def add_registers(self, names):
        scan = self.library[SCAN_FLOP]
        for name in names:
            master, pins = self.new.netlist.insts[name]
            cell = self.library[master]
            if cell.ff["other"] or set(pins) - set(scan.direction):
                raise ValueError(f"new register {name} ({master}) does not map onto {SCAN_FLOP}")
            self.add_cell(SCAN_FLOP, "flop", name)
            domain = self.new.clock_domain(name)
            self.cells[name]["domain"] = domain
            self.cells[name]["pins"]["CLK"] = self.old.clock_root(domain)
            for pin in cell.outputs:
                if pin in pins:
                    net = self.add_net()
                    self.cells[name]["pins"][pin] = net
                    self.mapped[pins[pin]] = net

    def realize(self, target):
        stack = [target]
        while stack:
            net = stack[-1]
            if net in self.mapped:
                stack.pop()
                continue
            driver = self.new.driver.get(net)
            source = self.new.source.get(net)
            if driver is None:
                raise ValueError(f"new netlist net {net} has no driver")
            if source and source[0] == "const":
                self.mapped[net] = self.tie(source[1])
                stack.pop()
                continue
            found = self.match(net)
            if found is not None:
                self.mapped[net] = found
                stack.pop()
                continue
            inst, pin = driver
            if inst == "<port>":
                self.mapped[net] = self.port_copy(pin)
            elif source:
                if inst not in self.old.netlist.insts:
                    raise ValueError(f"new netlist leaf {inst} is not in the old netlist")
                self.mapped[net] = self.old_pin_net(inst, pin)
            else:
                master, pins = self.new.netlist.insts[inst]
                inputs = [pins[name] for name in self.library[master].inputs]
                pending = [source for source in inputs if source not in self.mapped]
                if pending:
                    stack.extend(pending)
                    continue
                if inst not in self.copies:
                    copy = self.add_cell(master, "logic")
                    for name in self.library[master].inputs:
                        self.cells[copy]["pins"][name] = self.mapped[pins[name]]
                    self.copies[inst] = copy
                created = self.add_net()
                self.cells[self.copies[inst]]["pins"][pin] = created
                self.mapped[net] = created
            stack.pop()
        return self.mapped[target]

    def reconnect(self, key):
        kind, _, name = key.partition(":")
        if kind == "reg":
            new_net = self.new.netlist.insts[name][1]["D"]
            if name in self.cells:
                self.cells[name]["pins"]["D"] = self.realize(new_net)
                return None
            old_cell = self.old.registers[name]
            if old_cell.ff["inverted"] != self.new.registers[name].ff["inverted"]:
                raise ValueError(f"{name}: the two netlists store the register in opposite senses")
            inst, pin = name, "D"
        elif kind == "pin":
            inst, pin = name.rsplit("/", 1)
            new_net = self.new.netlist.insts[inst][1][pin]
        else:
            new_net = name
            driver = self.old.driver.get(name)
            if driver is None or driver[0] == "<port>":
                raise ValueError(f"output {name} has no driving cell in the old netlist")
            inst = driver[0]
            cell = self.library[self.old.netlist.insts[inst][0]]
            if cell.kind != "logic" or not cell.buffer:
                raise ValueError(f"output {name} is driven by {cell.name}, not by a buffer")
            pin = cell.inputs[0]
        pins = self.old.netlist.insts[inst][1]
        previous = pins.get(pin)
        target = self.rectify(new_net, previous) if previous else None
        method = f"correction by {self.cells[self.driver_of(target)]['master']}" if target else "copied cone"
        target = target or self.realize(new_net)
        if previous != target:
            self.reconnects.append((inst, pin, previous, target))
        return {"endpoint": key, "inst": inst, "pin": pin, "old_net": previous, "new_net": target, "method": method}

    def driver_of(self, net):
        return next(name for name, cell in self.cells.items()
                    if net in [cell["pins"].get(pin) for pin in self.library[cell["master"]].outputs])

    def build(self, changed):
        new_registers = sorted(key[4:] for key in changed
                               if key.startswith("reg:") and key[4:] not in self.old.registers)
        self.add_registers(new_registers)
        self.endpoints = []
        first = [f"reg:{name}" for name in new_registers]
        for key in first + [key for key in changed if key not in first]:
            record = self.reconnect(key)
            self.endpoints.append(record or {"endpoint": key, "inst": key[4:], "pin": "D", "old_net": None,
                                             "new_net": self.cells[key[4:]]["pins"]["D"], "method": "new register"})
        self.sweep()

    def apply(self, removals=True):
        netlist = self.old.netlist.copy()
        for inst, pin, _, net in self.reconnects:
            netlist.insts[inst][1][pin] = net
        for name, cell in self.cells.items():
            netlist.insts[name] = [cell["master"], dict(cell["pins"])]
        if removals:
            for name in self.removed:
                del netlist.insts[name]
        return netlist

    # sweep of dead old cells
    def sweep(self):
        netlist = self.apply(removals=False)
        loads = defaultdict(set)
        drivers = {}
        for name, (master, pins) in netlist.insts.items():
            cell = self.library[master]
            if cell.kind == "physical":
                continue
            for pin, net in pins.items():
                if cell.direction[pin] == "output":
                    drivers[net] = name
                else:
                    loads[net].add((name, pin))
        outputs = {bit for bit, direction in netlist.ports.items() if direction != "input"}
        work = sorted({previous for _, _, previous, _ in self.reconnects if previous})
        removed = set()
        while work:
            net = work.pop()
            if loads[net] or net in outputs or net not in drivers:
                continue
            inst = drivers[net]
            master, pins = netlist.insts[inst]
            cell = self.library[master]
            if inst in removed or inst in self.cells or cell.kind not in ("logic", "tie"):
                continue
            if any(loads[pins[pin]] or pins[pin] in outputs for pin in cell.outputs if pin in pins):
                continue
            removed.add(inst)
            for pin in cell.inputs:
                if pin in pins:
                    loads[pins[pin]].discard((inst, pin))
                    work.append(pins[pin])
            work.sort()
        self.removed = sorted(removed)

    def spoil_gate(self):
        for record in self.endpoints:
            driver = next((name for name, cell in self.cells.items() if cell["kind"] == "logic"
                           and record["new_net"] in cell["pins"].values()), None)
            if driver:
                cell = self.cells.pop(driver)
                master = self.library[cell["master"]]
                bypass = cell["pins"][master.inputs[0]]
                lost = {cell["pins"][pin] for pin in master.outputs if pin in cell["pins"]}
                for other in self.cells.values():
                    other["pins"] = {pin: bypass if net in lost else net for pin, net in other["pins"].items()}
                self.reconnects = [(inst, pin, previous, bypass if net in lost else net)
                                   for inst, pin, previous, net in self.reconnects]
                return f"copied gate {driver} ({cell['master']}) dropped and bypassed from its first input"
        return None

    # rarest difference left unpatched
    def spoil_endpoint(self):
        rarest = None
        for index, (inst, pin, previous, net) in enumerate(self.reconnects):
            if previous in self.old_values and inst in self.old.netlist.insts:
                new_net = self.new.netlist.insts[inst][1][pin] if inst in self.new.netlist.insts else None
                if new_net in self.new_values:
                    count = (self.old_values[previous] ^ self.new_values[new_net]).bit_count()
                    if count and (rarest is None or count < rarest[0]):
                        rarest = (count, index)
        if rarest is None:
            return None
        count, index = rarest
        inst, pin, previous, net = self.reconnects.pop(index)
        return f"{inst}/{pin} left on its old net {previous} (differs on {count} of {self.width} patterns)"


# SELF-CHECK

def check_design(patched, old, new, width, seed):
    problems = []
    for net in sorted(patched.floating - old.floating):
        problems.append(f"net {net} has loads but no driver")
    for name in sorted(new.registers):
        if name not in patched.registers:
            problems.append(f"register {name} is missing")
        elif patched.clock_domain(name) != new.clock_domain(name):
            problems.append(f"register {name} is clocked by {patched.clock_domain(name)}, not {new.clock_domain(name)}")
    comparison = compare_endpoints(patched, new, width, seed, reference=old)
    for key in comparison["differ"]:
        problems.append(f"endpoint {key} differs")
    return {"endpoints": len(new.endpoints) - len(comparison["scan"]), "proved": comparison["proved"],
            "patterns": comparison["width"], "problems": problems,
            "counterexamples": counterexamples(patched, new, comparison)}


# failing patterns for the next attempt
def counterexamples(patched, new, comparison):
    mask, width = comparison["mask"], comparison["width"]
    places = []
    for key in comparison["differ"]:
        if key in patched.endpoints:
            difference = (patched.endpoint_value(key, comparison["old_values"], mask)
                          ^ new.endpoint_value(key, comparison["new_values"], mask))
            places.extend(np.flatnonzero(bits_of(difference, width))[:4].tolist())
    places = sorted(set(places))[:64]
    if not places:
        return None
    values = {}
    for key, value in comparison["leaves"].items():
        row = bits_of(value, width)[places].astype(bool)
        values[key] = int.from_bytes(np.packbits(row, bitorder="little").tobytes(), "little")
    return len(places), values


def merge_hints(first, second):
    if not first or not second:
        return first or second
    count = first[0]
    keys = set(first[1]) | set(second[1])
    return count + second[0], {key: first[1].get(key, 0) | (second[1].get(key, 0) << count) for key in keys}


def self_check(patch, width, seed):
    return check_design(Design(patch.apply(), patch.library), patch.old, patch.new, width, seed)


# REPORTS

def cell_area(library, master):
    return round(library[master].area, 5)


# nearest old instances
def neighbours(patch):
    on_net = defaultdict(list)
    anchors = {}
    for name, cell in patch.cells.items():
        master = patch.library[cell["master"]]
        found = set()
        for pin, net in cell["pins"].items():
            if pin in master.clocks:
                continue
            if net in patch.nets:
                on_net[net].append(name)
            else:
                driver = patch.old.driver.get(net)
                if driver and driver[0] not in ("<port>", "<const>"):
                    found.add(driver[0])
        anchors[name] = found
    for inst, _, _, net in patch.reconnects:
        for name in on_net.get(net, []):
            anchors[name].add(inst)
    nearest = {}
    for name in patch.cells:
        seen, layer = {name}, [name]
        while layer and not any(anchors[cell] for cell in layer):
            following = []
            for cell in layer:
                for pin, net in patch.cells[cell]["pins"].items():
                    for other in on_net.get(net, []):
                        if other not in seen:
                            seen.add(other)
                            following.append(other)
            layer = following
        nearest[name] = sorted(database_name(inst) for cell in layer for inst in anchors[cell])
    return nearest


def write_tcl(patch, path):
    lines = [f"eco_net {{{net}}}" for net in patch.nets]
    lines += [f"eco_inst {{{database_name(name)}}} {cell['master']}" for name, cell in patch.cells.items()]
    lines += [f"eco_clock {{{database_name(name)}}} {{{cell['domain']}}}" for name, cell in patch.cells.items()
              if cell["kind"] == "flop"]
    for name, cell in patch.cells.items():
        for pin, net in cell["pins"].items():
            lines.append(f"eco_connect {{{database_name(name)}}} {{{pin}}} {{{database_net(patch, net)}}}")
    for inst, pin, previous, net in patch.reconnects:
        if previous is not None:
            lines.append(f"eco_disconnect {{{database_name(inst)}}} {{{pin}}}")
        lines.append(f"eco_connect {{{database_name(inst)}}} {{{pin}}} {{{database_net(patch, net)}}}")
    lines += [f"eco_remove {{{database_name(name)}}}" for name in patch.removed]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def endpoint_label(key):
    kind, _, name = key.partition(":")
    if kind == "reg":
        return f"{database_name(name)}/D"
    if kind == "pin":
        inst, pin = name.rsplit("/", 1)
        return f"{database_name(inst)}/{pin}"
    return name


def endpoint_unit(key):
    kind, _, name = key.partition(":")
    return "ports" if kind == "out" else unit_of(name.split("/")[0])


def report(patch, comparison, check, args):
    # new cells
    library = patch.library
    new_cells = []
    added = defaultdict(lambda: {"cells": 0, "area": 0.0})
    nearest = neighbours(patch)
    for name, cell in patch.cells.items():
        entry = {"name": database_name(name), "master": cell["master"], "area": cell_area(library, cell["master"]),
                 "kind": cell["kind"]}
        if cell["kind"] == "flop":
            entry["domain"] = cell["domain"]
        entry["connects"] = nearest[name]
        new_cells.append(entry)
        added[cell["kind"]]["cells"] += 1
        added[cell["kind"]]["area"] += entry["area"]

    # removed cells and touched nets
    removed = [{"name": database_name(name), "master": patch.old.netlist.insts[name][0],
                "area": cell_area(library, patch.old.netlist.insts[name][0])} for name in patch.removed]
    changed_nets = set()
    for _, _, previous, net in patch.reconnects:
        changed_nets.update(net for net in (previous, net) if net and net not in patch.nets)
    for cell in patch.cells.values():
        changed_nets.update(net for net in cell["pins"].values() if net not in patch.nets)
    for name in patch.removed:
        changed_nets.update(patch.old.netlist.insts[name][1].values())

    # endpoints
    by_unit = defaultdict(int)
    endpoints = []
    for record in patch.endpoints:
        by_unit[endpoint_unit(record["endpoint"])] += 1
        endpoints.append({"endpoint": endpoint_label(record["endpoint"]), "unit": endpoint_unit(record["endpoint"]),
                          "method": record["method"], "old_net": database_net(patch, record["old_net"]),
                          "new_net": record["new_net"]})
    unexpected = [record["endpoint"] for record in endpoints if record["unit"] not in CHANGED_UNITS]
    summary = {
        "old": str(args.old), "new": str(args.new), "patterns": comparison["width"], "seed": args.seed,
        "endpoints": {"compared": len(patch.new.endpoints) - len(comparison["scan"]),
                      "proved_exhaustively": comparison["proved"], "scan_not_compared": len(comparison["scan"]),
                      "only_in_old": comparison["only_old"], "changed": len(endpoints),
                      "changed_by_unit": dict(sorted(by_unit.items())), "unexpected": unexpected},
        "totals": {"added": {kind: {"cells": value["cells"], "area": round(value["area"], 5)}
                             for kind, value in sorted(added.items())},
                   "added_cells": len(new_cells), "added_area": round(sum(cell["area"] for cell in new_cells), 5),
                   "removed_cells": len(removed), "removed_area": round(sum(cell["area"] for cell in removed), 5),
                   "new_nets": len(patch.nets), "changed_nets": len(changed_nets),
                   "nets_touched": len(patch.nets) + len(changed_nets)},
        "self_check": {"attempts": check["attempts"], "patterns": check["patterns"], "seed": check["seed"],
                       "endpoints": check["endpoints"],
                       "proved_exhaustively": check["proved"], "problems": check["problems"]},
        "changed_endpoints": endpoints,
        "new_cells": new_cells,
        "removed_cells": removed,
        "new_nets": patch.nets,
        "changed_nets": sorted(database_net(patch, net) for net in changed_nets),
    }
    return summary


# MAIN

def load(args):
    old_netlist = read_verilog(args.old)
    new_netlist = read_verilog(args.new)
    netlists = [old_netlist, new_netlist]
    if args.verify:
        netlists.append(read_verilog(args.verify))
    needed = {master for netlist in netlists for master, _ in netlist.insts.values()}
    needed |= {SCAN_FLOP, INVERTER, "TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"}
    needed |= {master for masters in PATCH_GATES.values() for master in masters}
    library = read_liberty(args.lib, needed)
    own = sorted({SCAN_FLOP, INVERTER} | {master for masters in PATCH_GATES.values() for master in masters})
    missing = [master for master in own if master not in library]
    if missing:
        raise ValueError(f"cells of the patch without Liberty: {', '.join(missing)}")
    for netlist in netlists:
        bind(netlist, library)
        for port in HELD_LOW:
            if port not in netlist.ports:
                raise ValueError(f"port {port} is missing from a netlist")
        if netlist.ports != old_netlist.ports:
            raise ValueError("the netlists have different ports")
    return [Design(netlist, library) for netlist in netlists]


def make_patch(old, new, args, comparison=None, hints=None):
    comparison = comparison or compare_endpoints(old, new, args.patterns, args.seed, hints=hints)
    patch = Patch(old, new, comparison)
    patch.build(comparison["differ"])
    return comparison, patch


def print_summary(summary):
    totals = summary["totals"]
    endpoints = summary["endpoints"]
    print(f"endpoints compared {endpoints['compared']}, proved exhaustively {endpoints['proved_exhaustively']}, "
          f"scan endpoints not compared {endpoints['scan_not_compared']}")
    print(f"changed endpoints {endpoints['changed']}: "
          + ", ".join(f"{unit} {count}" for unit, count in endpoints["changed_by_unit"].items()))
    for key in endpoints["unexpected"]:
        print(f"WARNING: changed endpoint outside the changed units: {key}")
    for kind, value in totals["added"].items():
        print(f"added {kind}: {value['cells']} cells, {value['area']:.4f} um2")
    print(f"added {totals['added_cells']} cells ({totals['added_area']:.4f} um2), removed {totals['removed_cells']} "
          f"cells ({totals['removed_area']:.4f} um2), new nets {totals['new_nets']}, "
          f"changed old nets {totals['changed_nets']}")


def run_self_test(old, new, args):
    comparison, patch = make_patch(old, new, args)
    failures = 0
    check = self_check(patch, args.check_patterns, args.seed + 1)
    passed = not check["problems"]
    print(f"unspoiled patch: self-check {'passes' if passed else 'fails'} (expected to pass)")
    failures += not passed
    for spoil in (Patch.spoil_gate, Patch.spoil_endpoint):
        comparison, patch = make_patch(old, new, args, comparison)
        change = spoil(patch)
        if change is None:
            print(f"{spoil.__name__}: no place to spoil")
            failures += 1
            continue
        check = self_check(patch, args.check_patterns, args.seed + 1)
        caught = bool(check["problems"])
        print(f"{change}: self-check {'fails' if caught else 'passes'} (expected to fail)")
        for problem in check["problems"][:3]:
            print(f"  {problem}")
        failures += not caught
    print(f"ECO NETLIST SELF-TEST {'FAIL' if failures else 'PASS'}: {3 - failures} of 3 cases")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(
        description="Functional ECO of a routed netlist from the synthesized netlist of the patched RTL")
    parser.add_argument("--old", type=Path, required=True, help="netlist written from the routed database")
    parser.add_argument("--new", type=Path, required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once for each")
    parser.add_argument("--tcl", type=Path, help="edits for the router")
    parser.add_argument("--json", type=Path, help="report")
    parser.add_argument("--patterns", type=int, default=65536, help="random patterns, a multiple of 64")
    parser.add_argument("--check-patterns", type=int, help="patterns of the self-check (default twice --patterns)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true", help="show that the self-check catches a spoilt patch")
    parser.add_argument("--verify", type=Path, help="netlist written after the edits, checked against --new")
    args = parser.parse_args()
    args.check_patterns = args.check_patterns or 2 * args.patterns
    if args.patterns % BLOCK or args.check_patterns % BLOCK:
        parser.error(f"pattern counts must be multiples of {BLOCK}")

    start = time.monotonic()
    try:
        return run(args, start)
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 1


def run(args, start):
    old, new, *written = load(args)
    print(f"read netlists and Liberty in {time.monotonic() - start:.1f} s")
    if args.self_test:
        return run_self_test(old, new, args)

    # netlist written after the edits
    if written:
        check = check_design(written[0], old, new, args.check_patterns, args.seed + 1)
        for problem in check["problems"]:
            print(f"ERROR: {problem}")
        print(f"{args.verify}: {check['endpoints']} endpoints over {check['patterns']} patterns, "
              f"{check['proved']} proved exhaustively, {'FAIL' if check['problems'] else 'PASS'}")
        return 1 if check["problems"] else 0


    # patch and self-check
    # A patch that fails its self-check is built again with the failing patterns added to the first round, and
    # checked on fresh patterns, at most three times.
    hints = None
    for attempt in range(1, ATTEMPTS + 1):
        comparison, patch = make_patch(old, new, args, hints=hints)
        check = self_check(patch, args.check_patterns, args.seed + attempt)
        if not check["problems"] or attempt == ATTEMPTS:
            break
        hints = merge_hints(hints, check["counterexamples"])
        print(f"attempt {attempt}: {len(check['problems'])} problems, building again with "
              f"{hints[0] if hints else 0} failing patterns")
    check["attempts"] = attempt
    check["seed"] = args.seed + attempt
    summary = report(patch, comparison, check, args)

    # A patch that fails its self-check leaves no edits behind for the router to pick up.
    if args.tcl and not check["problems"]:
        write_tcl(patch, args.tcl)
    elif args.tcl and args.tcl.exists():
        args.tcl.unlink()
    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps(summary, indent=1) + "\n")
    print_summary(summary)
    print(f"self-check over {check['patterns']} patterns: {check['endpoints']} endpoints, "
          f"{check['proved']} proved exhaustively")
    for problem in check["problems"]:
        print(f"ERROR: {problem}")
    print(f"run time {time.monotonic() - start:.1f} s")
    return 1 if check["problems"] else 0


if __name__ == "__main__":
    sys.exit(main())

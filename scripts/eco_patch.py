#!/usr/bin/env python3
# =============================================================================
# eco_patch.py  Functional netlist patch of the routed top
# =============================================================================
"""Usage: eco_patch.py --start START.v --def START.def --new NEW.v --lib LIB ...
                    --out DIR [--max-cells N] [--patterns N] [--ignore-port PATTERN ...]
                    [--ignore-macro-pin PATTERN ...] [--break sink|float]

Patches the routed start netlist to the function of a resynthesized one.
Free variables are register states (paired by name, the synthesis suffix
$_..._ taken off), input ports (scan_en and scan_mode held at 0) and macro
outputs. Sinks are register data, clears, clock-gate enables, macro inputs
and output ports.

Every net of both netlists gets a decision diagram over the free variables.
A gate whose diagram grows too large cuts its largest input: that net, and
every net that random simulation finds equal to it, reading the same
registers, becomes one variable in both netlists. A sink has changed when
its diagrams differ for every value of the cuts, when a simulation with the
free variables held where the diagrams part shows a difference, or, where no
diagram decides, when its simulated values or the registers it reads differ.

The fan-in cone of a changed sink in the new netlist is cut where a net
carries the function of a start net, or its complement (an inverter is
added), and the gates inside the cut are added. An old gate that feeds only
the sink is kept and rewired instead where its function matches, and a
buffer in front of the sink (a hold buffer) stays. Start gates left without
a load are removed. Registers of the new netlist alone are added, with their
clock root in the start netlist. Edits name nets and instances as the start
DEF does.

DIR gets edits.tcl, patch.json and patched.v. patched.v is read back and
compared with the new netlist in the same way, on fresh random values. A sink that differs,
a missing register, a floating input, a net with two drivers, an unknown
cell, an unread line or a patch of more than --max-cells cells (the shared
new nets are then named) exits non-zero and writes no edits.tcl. --break
spoils one edit before that check, to see it fail.
"""

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import json
import os
import random
import re
import sys
from collections import Counter, defaultdict

PREFIX = "eco1_"
SEGMENTS = ("uniform", "uniform", "biased", "biased", "low", "high")
INFORMATIVE = 32
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*_$")
SCAN_PINS = {"SE", "SI"}
FREE_INPUTS = {"scan_en": 0, "scan_mode": 0}
INVERTER = "INVx1_ASAP7_75t_R"
GATE_NODES = 5000
BDD_NODES = 6000000
BDD_CACHE = 2000000
LOOKUP_CANDIDATES = 64
WITNESS_CUBES = 64
WITNESS_PATTERNS = 2
TIES = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}
PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")


class PatchError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(\s*([^(){};]*?)\s*\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;', re.S)
LIBERTY_KEYS = {
    "direction", "function", "state_function", "clock", "bus_type",
    "bit_width", "bit_from", "bit_to", "next_state", "clocked_on",
    "data_in", "enable", "clear", "preset", "clock_gating_integrated_cell",
    "clock_gate_enable_pin", "clock_gate_clock_pin", "clock_gate_out_pin",
    "clock_gate_test_pin",
}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}            # pin bit -> attributes
        self.buses = {}           # bus -> list of pin bits, first bit first
        self.storage = []         # ff and latch groups
        self.statetable = False
        self.icg = None
        self.kind = None
        self.outputs = []
        self.inputs = []
        self.functions = {}       # output -> parsed expression

    def classify(self):
        self.outputs = [p for p, a in self.pins.items() if a.get("direction") == "output"]
        self.inputs = [p for p, a in self.pins.items() if a.get("direction") == "input"]
        if self.icg:
            self.kind = "icg"
        elif self.storage:
            self.kind = self.storage[0]["group"]
        elif all("function" in self.pins[p] for p in self.outputs) and not self.statetable:
            self.kind = "comb"
        else:
            self.kind = "macro"
        for pin in self.outputs:
            text = self.pins[pin].get("function")
            if text is not None:
                self.functions[pin] = parse_function(text)
        if self.kind == "comb" and not self.inputs and len(self.outputs) == 1:
            expr = self.functions[self.outputs[0]]
            if expr in (("const", 0), ("const", 1)):
                self.kind = "tie"

    def clock_pins(self):
        if self.kind in ("ff", "latch"):
            group = self.storage[0]
            text = group.get("clocked_on") or group.get("enable")
            return sorted(names_in(parse_function(text)))
        if self.kind == "icg":
            return [p for p in self.inputs if self.pins[p].get("clock_gate_clock_pin") == "true"]
        return [p for p in self.inputs if self.pins[p].get("clock") == "true"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        # Only lines with a brace or a colon matter; dropping the tables first
        # makes the scan many times faster.
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        text = "\n".join(line for line in text.split("\n")
                         if "{" in line or "}" in line or ":" in line)
        types = {}
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, args, close, key, value = match.groups()
            if close:
                if not stack:
                    raise PatchError(f"{path}: unbalanced braces")
                kind, name, attributes = stack.pop()
                if kind == "cell":
                    cells[name] = cell
                    cell = None
                elif kind == "type":
                    types[name] = attributes
                elif kind == "pin" and cell is not None:
                    owner = stack[-1] if stack else None
                    if owner and owner[0] == "bus":
                        continue
                    cell.pins[name] = attributes
                elif kind == "bus" and cell is not None:
                    width = types.get(attributes.get("bus_type"), {})
                    first = int(width.get("bit_from", 0))
                    last = int(width.get("bit_to", 0))
                    step = -1 if first > last else 1
                    bits = [f"{name}[{i}]" for i in range(first, last + step, step)]
                    cell.buses[name] = bits
                    for bit in bits:
                        cell.pins[bit] = dict(attributes)
                elif kind in ("ff", "latch") and cell is not None:
                    attributes["group"] = kind
                    attributes["variables"] = [v.strip() for v in name.split(",")]
                    cell.storage.append(attributes)
                elif kind == "statetable" and cell is not None:
                    cell.statetable = True
                continue
            if group:
                name = args.strip().strip('"')
                if group == "cell":
                    cell = Cell(name)
                stack.append((group, name, {}))
                continue
            if key in LIBERTY_KEYS and stack:
                value = value.strip().strip('"')
                if key == "clock_gating_integrated_cell" and cell is not None:
                    cell.icg = value
                else:
                    stack[-1][2][key] = value
        if stack:
            raise PatchError(f"{path}: {len(stack)} groups left open")
    for cell in cells.values():
        cell.classify()
    return cells


# -----------------------------------------------------------------------------
# Boolean functions
# -----------------------------------------------------------------------------
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, const, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif const:
            tokens.append(("const", int(const)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else ("end", None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                terms.append(parse_xor())
            elif token[0] in ("name", "const") or token in (("op", "!"), ("op", "(")):
                terms.append(parse_xor())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_not()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_not():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise PatchError(f"function {text!r}: ')' expected")
            return node
        if token[0] in ("name", "const"):
            return token
        raise PatchError(f"function {text!r}: unexpected {token[1]!r}")

    tree = parse_or()
    if peek()[0] != "end":
        raise PatchError(f"function {text!r}: unread {peek()[1]!r}")
    return tree


def names_in(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return names_in(tree[1])
    return set().union(*(names_in(t) for t in tree[1]))


def python_expression(tree, operand):
    """Bit-parallel Python text of a function; operand(name) gives each input."""
    kind = tree[0]
    if kind == "name":
        return operand(tree[1])
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M^{python_expression(tree[1], operand)})"
    glue = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(" + glue.join(python_expression(t, operand) for t in tree[1]) + ")"


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    parts = [evaluate(t, values, mask) for t in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


def truth_table(tree, pins):
    size = 1 << len(pins)
    mask = (1 << size) - 1
    values = {}
    for index, pin in enumerate(pins):
        values[pin] = sum(1 << row for row in range(size) if row >> index & 1)
    return evaluate(tree, values, mask)


# -----------------------------------------------------------------------------
# Verilog netlists
# -----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(
    r"(\\\S+\s?)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|([()\[\]{}.,;:=#])"
    r"|(\S)")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT_NETS = ("1'b0", "1'b1")


def raw_name(key):
    """Name of a Verilog identifier without its escape."""
    if key.startswith("\\"):
        return key[1:].rstrip()
    return key


def verilog_name(raw):
    """Verilog text of a scalar name."""
    return raw if SIMPLE_NAME.match(raw) else "\\" + raw + " "


def bus_bit(base, index):
    return f"{base}[{index}]" if not base.startswith("\\") else f"{base.rstrip()} [{index}]"


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    width = int(match.group(1) or 32)
    digits = match.group(3).replace("_", "")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    if re.search(r"[xXzZ?]", digits):
        raise PatchError(f"constant {text} holds x or z")
    value = int(digits, base)
    return [CONSTANT_NETS[value >> i & 1] for i in range(width - 1, -1, -1)]


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}            # pin bit -> net, in order


class Netlist:
    def __init__(self, name):
        self.name = name
        self.module = None
        self.ports = []           # (name, direction, bits)
        self.buses = {}           # declared name -> (msb, lsb)
        self.instances = {}
        self.assigns = []         # (left bit, right bit)
        self.port_direction = {}  # bit -> direction

    def expand(self, name, low=None, high=None):
        if name not in self.buses:
            if low is not None:
                if high is None:
                    return [bus_bit(name, low)]
                raise PatchError(f"{self.name}: part select of scalar {name}")
            return [name]
        msb, lsb = self.buses[name]
        if low is None:
            first, last = msb, lsb
        elif high is None:
            return [bus_bit(name, low)]
        else:
            first, last = high, low
        step = -1 if first > last else 1
        return [bus_bit(name, i) for i in range(first, last + step, step)]


def tokenize_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for escaped, name, based, number, symbol, other in VERILOG_TOKEN.findall(text):
        if escaped:
            key = escaped.rstrip()
            tokens.append(("id", key + " " if not SIMPLE_NAME.match(key[1:]) else key[1:]))
        elif name:
            tokens.append(("id", name))
        elif based:
            tokens.append(("const", based))
        elif number:
            tokens.append(("num", int(number)))
        elif symbol:
            tokens.append(("sym", symbol))
        else:
            raise PatchError(f"unread character {other!r}")
    return tokens


def read_verilog(path, cells):
    with open(path) as handle:
        tokens = tokenize_verilog(handle.read())
    netlist = Netlist(path)
    position = 0

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else ("end", None)

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token[1] != expected:
            raise PatchError(f"{path}: {expected!r} expected, found {token[1]!r} "
                             f"near token {position}")
        position += 1
        return token

    def read_range():
        take("[")
        high = take()[1]
        if peek()[1] == ":":
            take(":")
            low = take()[1]
            take("]")
            return high, low
        take("]")
        return high, None

    def read_expression():
        token = peek()
        if token[1] == "{":
            take("{")
            bits = []
            while True:
                bits.extend(read_expression())
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token[0] == "const":
            take()
            return constant_bits(token[1])
        if token[0] == "id":
            take()
            if peek()[1] == "[":
                high, low = read_range()
                if low is None:
                    return netlist.expand(token[1], high)
                return netlist.expand(token[1], low, high)
            return netlist.expand(token[1])
        raise PatchError(f"{path}: unread expression at {token[1]!r}")

    modules = 0
    while peek()[0] != "end":
        token = take()
        if token[1] == "module":
            modules += 1
            if modules > 1:
                raise PatchError(f"{path}: more than one module; a flat netlist is expected")
            netlist.module = take()[1]
            order = []
            if peek()[1] == "(":
                take("(")
                while peek()[1] != ")":
                    item = take()
                    if item[0] == "id":
                        order.append(item[1])
                    elif item[1] != ",":
                        raise PatchError(f"{path}: ANSI port list not read")
                take(")")
            take(";")
            netlist.port_order = order
            continue
        if token[1] in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            kind = token[1]
            rng = None
            if peek()[1] == "wire":
                take()
            if peek()[1] == "[":
                high, low = read_range()
                rng = (high, low)
            names = []
            while True:
                names.append(take()[1])
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
            for name in names:
                if rng:
                    netlist.buses[name] = rng
                bits = netlist.expand(name)
                if kind in ("input", "output", "inout"):
                    netlist.ports.append((name, kind, bits))
                    for bit in bits:
                        netlist.port_direction[bit] = kind
            continue
        if token[1] == "assign":
            left = read_expression()
            take("=")
            right = read_expression()
            take(";")
            if len(left) != len(right):
                raise PatchError(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.assigns.extend(zip(left, right))
            continue
        if token[1] == "endmodule":
            continue
        if token[0] == "id" and peek()[0] == "id" and peek(1)[1] == "(":
            master = token[1]
            name = take()[1]
            take("(")
            if master not in cells:
                if not any(fnmatch.fnmatchcase(master, p) for p in PHYSICAL):
                    raise PatchError(f"{path}: unknown cell {master} ({raw_name(name)})")
            cell = cells.get(master)
            instance = Instance(name, master)
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                bits = [] if peek()[1] == ")" else read_expression()
                take(")")
                if peek()[1] == ",":
                    take(",")
                if cell is None:
                    if bits:
                        raise PatchError(f"{path}: physical cell {raw_name(name)} has a connection")
                    continue
                pin_bits = cell.buses.get(pin, [pin])
                if pin_bits[0] not in cell.pins:
                    raise PatchError(f"{path}: {master} has no pin {pin}")
                if bits and len(bits) != len(pin_bits):
                    raise PatchError(f"{path}: {raw_name(name)}/{pin} has {len(bits)} bits "
                                     f"for {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    instance.pins[pin_bit] = net
            take(")")
            take(";")
            if cell is not None:
                if name in netlist.instances:
                    raise PatchError(f"{path}: instance {raw_name(name)} twice")
                netlist.instances[name] = instance
            continue
        raise PatchError(f"{path}: unread statement at {token[1]!r} (token {position})")
    if not modules:
        raise PatchError(f"{path}: no module")
    return netlist


def write_verilog(netlist, cells, path):
    lines = [f"module {netlist.module} ("]
    lines.append(",\n".join(f"    {name}" for name in netlist.port_order))
    lines.append(");")
    port_names = {name for name, _, _ in netlist.ports}
    for name, kind, _ in netlist.ports:
        rng = netlist.buses.get(name)
        width = f" [{rng[0]}:{rng[1]}]" if rng else ""
        lines.append(f"  {kind}{width} {name};")
    for name, rng in sorted(netlist.buses.items()):
        if name not in port_names:
            lines.append(f"  wire [{rng[0]}:{rng[1]}] {name};")
    in_bus = set()
    for name, rng in netlist.buses.items():
        in_bus.update(netlist.expand(name))
    nets = set()
    for instance in netlist.instances.values():
        nets.update(instance.pins.values())
    for left, right in netlist.assigns:
        nets.update((left, right))
    for net in sorted(nets):
        if net in in_bus or net in CONSTANT_NETS or net in netlist.port_direction:
            continue
        lines.append(f"  wire {net};")
    for left, right in netlist.assigns:
        lines.append(f"  assign {left} = {right};")
    for instance in netlist.instances.values():
        cell = cells[instance.master]
        parts = []
        done = set()
        for pin_bit in instance.pins:
            bus = pin_bit.split("[")[0] if "[" in pin_bit else None
            if bus in cell.buses:
                if bus in done:
                    continue
                done.add(bus)
                bits = [instance.pins.get(b) for b in cell.buses[bus]]
                if None in bits:
                    raise PatchError(f"{raw_name(instance.name)}/{bus} is connected in part")
                parts.append(f".{bus}({{{', '.join(bits)}}})")
            else:
                parts.append(f".{pin_bit}({instance.pins[pin_bit]})")
        lines.append(f"  {instance.master} {instance.name} (" + ", ".join(parts) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Circuit model
# -----------------------------------------------------------------------------
def register_key(instance_name):
    return REGISTER_SUFFIX.sub("", raw_name(instance_name))


def pin_key(instance_name, pin):
    return f"{raw_name(instance_name)}/{pin}"


class Circuit:
    """Net drivers, loads, registers and sinks of one netlist."""

    def __init__(self, netlist, cells, options):
        self.netlist = netlist
        self.cells = cells
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        self.driver = {}          # net -> (instance, pin) or ("port", bit) or ("const", v)
        self.loads = defaultdict(list)
        self.problems = []
        self.sinks = {}           # key -> (instance, pin) or ("port", bit)
        self.registers = {}       # register key -> instance
        self.clock_nets = set()
        for value, net in enumerate(CONSTANT_NETS):
            self.driver[net] = ("const", value)
        for name, kind, bits in netlist.ports:
            for bit in bits:
                if kind == "input":
                    self.set_driver(bit, ("port", bit))
                elif kind == "output":
                    self.loads[self.net(bit)].append(("port", bit))
                else:
                    raise PatchError(f"{netlist.name}: inout port {name}")
        for instance in netlist.instances.values():
            cell = cells[instance.master]
            for pin, net in instance.pins.items():
                net = self.net(net)
                direction = cell.pins[pin].get("direction")
                if direction == "output":
                    self.set_driver(net, (instance.name, pin))
                elif direction == "input":
                    self.loads[net].append((instance.name, pin))
                else:
                    raise PatchError(f"{raw_name(instance.name)}/{pin}: direction {direction}")
            if cell.kind in ("ff", "latch"):
                key = register_key(instance.name)
                if key in self.registers:
                    raise PatchError(f"{netlist.name}: two registers named {key}")
                self.registers[key] = instance
        self.find_sinks(options)
        self.find_clock_nets()

    def net(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise PatchError(f"{self.netlist.name}: assign loop at {net}")
        return net

    def set_driver(self, net, driver):
        net = self.net(net)
        if net in self.driver:
            self.problems.append(f"net {net} has two drivers: {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def find_sinks(self, options):
        for key, instance in self.registers.items():
            cell = self.cells[instance.master]
            self.sinks["register " + key] = (instance.name, data_pin(cell))
            for control in ("clear", "preset"):
                text = cell.storage[0].get(control)
                for pin in sorted(names_in(parse_function(text))) if text else ():
                    self.sinks[f"clear {key}/{pin}"] = (instance.name, pin)
        for instance in self.netlist.instances.values():
            cell = self.cells[instance.master]
            if cell.kind == "icg":
                for pin in cell.inputs:
                    if cell.pins[pin].get("clock_gate_enable_pin") == "true":
                        self.sinks["enable " + pin_key(instance.name, pin)] = (instance.name, pin)
            elif cell.kind == "macro":
                clocks = set(cell.clock_pins())
                for pin in cell.inputs:
                    key = pin_key(instance.name, pin)
                    if pin in clocks or any(fnmatch.fnmatchcase(key, p) for p in options.ignore_macro_pin):
                        continue
                    self.sinks["macro " + key] = (instance.name, pin)
        for name, kind, bits in self.netlist.ports:
            if kind != "output":
                continue
            for bit in bits:
                if any(fnmatch.fnmatchcase(raw_name(bit), p) for p in options.ignore_port):
                    continue
                self.sinks["port " + raw_name(bit)] = ("port", bit)

    def find_clock_nets(self):
        """Nets that reach a clock pin through buffers, inverters and clock gates."""
        pending = []
        for instance in self.netlist.instances.values():
            cell = self.cells[instance.master]
            for pin in cell.clock_pins():
                if pin in instance.pins:
                    pending.append(self.net(instance.pins[pin]))
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            driver = self.driver.get(net)
            if not driver or driver[0] in ("port", "const"):
                continue
            instance = self.netlist.instances[driver[0]]
            cell = self.cells[instance.master]
            if cell.kind == "comb" and len(cell.inputs) == 1:
                pending.append(self.net(instance.pins[cell.inputs[0]]))
            elif cell.kind == "icg":
                for pin in cell.clock_pins():
                    pending.append(self.net(instance.pins[pin]))

    def pin_net(self, instance_name, pin):
        if instance_name == "port":
            return self.net(pin)
        net = self.netlist.instances[instance_name].pins.get(pin)
        return None if net is None else self.net(net)


def data_pin(cell):
    group = cell.storage[0]
    text = group.get("next_state") or group.get("data_in")
    pins = sorted(names_in(parse_function(text)) - SCAN_PINS)
    if len(pins) != 1:
        raise PatchError(f"{cell.name}: data pin not found in {text!r}")
    return pins[0]


def storage_polarity(cell):
    """0 if the first storage variable holds the data, 1 if its complement."""
    group = cell.storage[0]
    text = group.get("next_state") or group.get("data_in")
    tree = parse_function(text)
    values = {pin: 0 for pin in names_in(tree)}
    values[data_pin(cell)] = 1
    return 0 if evaluate(tree, values, 1) else 1


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
class Stimulus:
    """The same random value for a free variable in every netlist."""

    def __init__(self, patterns, salt=""):
        self.patterns = patterns
        self.salt = salt
        self.width = patterns * len(SEGMENTS)
        self.mask = (1 << self.width) - 1
        self.cache = {}
        self.bits = {}

    def bit(self, key):
        """Support bit of a free variable, shared by every netlist."""
        return 1 << self.bits.setdefault(key, len(self.bits))

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        digest = hashlib.blake2b((self.salt + key).encode(), digest_size=8).digest()
        seed = int.from_bytes(digest, "big")
        generator = random.Random(seed)
        value = 0
        for index, segment in enumerate(SEGMENTS):
            word = generator.getrandbits(self.patterns)
            if segment != "uniform":
                depth = generator.choice((1, 2, 3)) if segment == "biased" else 3
                high = generator.random() < 0.5 if segment == "biased" else segment == "high"
                for _ in range(depth):
                    extra = generator.getrandbits(self.patterns)
                    word = word | extra if high else word & extra
            value |= word << (index * self.patterns)
        self.cache[key] = value
        return value


def informative(value, width):
    ones = bin(value).count("1")
    return INFORMATIVE <= ones <= width - INFORMATIVE


class Simulation:
    """Values and supports of every net and sink of one netlist."""

    def __init__(self, values, support, sinks, sink_support):
        self.values = values
        self.support = support
        self.sinks = sinks
        self.sink_support = sink_support


def simulate(circuit, stimulus):
    netlist = circuit.netlist
    cells = circuit.cells
    mask = stimulus.mask
    values = {CONSTANT_NETS[0]: 0, CONSTANT_NETS[1]: mask}
    support = {CONSTANT_NETS[0]: 0, CONSTANT_NETS[1]: 0}

    def free(net, key):
        values[circuit.net(net)] = stimulus.value(key)
        support[circuit.net(net)] = stimulus.bit(key)

    for bit, direction in netlist.port_direction.items():
        if direction == "input":
            held = FREE_INPUTS.get(raw_name(bit).split("[")[0])
            if held is not None:
                values[circuit.net(bit)] = mask if held else 0
                support[circuit.net(bit)] = 0
            else:
                free(bit, "port " + raw_name(bit))
    gates = []
    for instance in netlist.instances.values():
        cell = cells[instance.master]
        if cell.kind in ("ff", "latch"):
            # Clear and preset are left out: the output is free either way,
            # so an equality found here holds under them too.
            key = "register " + register_key(instance.name)
            state = stimulus.value(key)
            first, second = cell.storage[0]["variables"]
            stored = state ^ (mask if storage_polarity(cell) else 0)
            inner = {first: stored, second: mask ^ stored}
            for pin in cell.outputs:
                if pin in instance.pins:
                    net = circuit.net(instance.pins[pin])
                    values[net] = evaluate(cell.functions[pin], inner, mask)
                    support[net] = stimulus.bit(key)
        elif cell.kind == "macro":
            for pin in cell.outputs:
                if pin in instance.pins:
                    free(instance.pins[pin], "macro " + pin_key(instance.name, pin))
        else:
            gates.append(instance)
    order = topological(circuit, gates, set(values))
    lines = ["def run(V, S, M):"]
    for instance in order:
        cell = cells[instance.master]
        operand = lambda name: f"V[{circuit.net(instance.pins[name])!r}]"
        if cell.kind == "icg":
            roles = {}
            for pin in cell.inputs:
                attributes = cell.pins[pin]
                role = ("clock" if attributes.get("clock_gate_clock_pin") == "true" else
                        "enable" if attributes.get("clock_gate_enable_pin") == "true" else "test")
                roles[role] = pin
            text = (f"({operand(roles['clock'])}&({operand(roles['enable'])}"
                    f"|{operand(roles['test'])}))")
            used = list(roles.values())
        for pin in cell.outputs:
            if pin not in instance.pins:
                continue
            if cell.kind != "icg":
                text = python_expression(cell.functions[pin], operand)
                used = sorted(names_in(cell.functions[pin]))
            net = circuit.net(instance.pins[pin])
            lines.append(f"    V[{net!r}] = {text}")
            reach = "|".join(f"S[{circuit.net(instance.pins[p])!r}]" for p in used) or "0"
            lines.append(f"    S[{net!r}] = {reach}")
    scope = {}
    exec(compile("\n".join(lines) + "\n", "<circuit>", "exec"), scope)
    scope["run"](values, support, mask)
    sinks = {}
    sink_support = {}
    for key, (instance_name, pin) in circuit.sinks.items():
        net = circuit.pin_net(instance_name, pin)
        sink_support[key] = support.get(net) if net else None
        if instance_name == "port":
            sinks[key] = values.get(net)
            continue
        instance = netlist.instances[instance_name]
        cell = cells[instance.master]
        if cell.kind in ("ff", "latch") and not key.startswith("clear "):
            group = cell.storage[0]
            tree = parse_function(group.get("next_state") or group.get("data_in"))
            inputs = {}
            for name in names_in(tree):
                net = instance.pins.get(name)
                inputs[name] = values.get(circuit.net(net)) if net else None
            if None in inputs.values():
                sinks[key] = None
                continue
            stored = evaluate(tree, inputs, mask)
            sinks[key] = stored ^ (mask if storage_polarity(cell) else 0)
        else:
            sinks[key] = values.get(net) if net else None
    return Simulation(values, support, sinks, sink_support)


def topological(circuit, gates, ready):
    cells = circuit.cells
    waiting = {}
    users = defaultdict(list)
    queue = []
    for instance in gates:
        cell = cells[instance.master]
        needed = set()
        for pin in cell.inputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            net = circuit.net(net)
            if net not in ready:
                needed.add(net)
        for net in needed:
            users[net].append(instance)
        waiting[instance.name] = len(needed)
        if not needed:
            queue.append(instance)
    order = []
    while queue:
        instance = queue.pop()
        order.append(instance)
        cell = cells[instance.master]
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            for user in users.pop(circuit.net(net), []):
                waiting[user.name] -= 1
                if waiting[user.name] == 0:
                    queue.append(user)
    if len(order) != len(gates):
        stuck = sorted(raw_name(i.name) for i in gates if waiting[i.name] > 0)
        undriven = sorted(net for net in users if net not in circuit.driver)
        raise PatchError(f"{circuit.netlist.name}: {len(stuck)} gates not evaluated "
                         f"(undriven inputs {undriven[:5]}, gates {stuck[:5]})")
    return order


# -----------------------------------------------------------------------------
# Exact functions
# -----------------------------------------------------------------------------
class Overflow(Exception):
    pass


class Bdd:
    """Reduced ordered decision diagrams, one table for both netlists."""

    def __init__(self):
        self.var = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}
        self.levels = {}
        self.budget = None
        self.journal = None

    def leaf(self, key):
        level = self.levels.setdefault(key, len(self.levels))
        budget, self.budget = self.budget, None
        node = self.make(level, 0, 1)
        self.budget = budget
        return node

    def make(self, var, low, high):
        if low == high:
            return low
        key = (var, low, high)
        node = self.unique.get(key)
        if node is None:
            if self.budget is not None:
                self.budget -= 1
                if self.budget < 0 or len(self.var) > BDD_NODES:
                    raise Overflow
            node = len(self.var)
            self.var.append(var)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = node
        return node

    def ite(self, f, g, h):
        if f < 2:
            return g if f else h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        found = self.cache.get(key)
        if found is not None:
            return found
        top = min(self.var[f], self.var[g], self.var[h])
        cofactors = []
        for branch in (self.low, self.high):
            cofactors.append(self.ite(*(branch[x] if self.var[x] == top else x for x in (f, g, h))))
        node = self.make(top, *cofactors)
        self.cache[key] = node
        if self.journal is not None:
            self.journal.append(key)
        return node

    def bounded(self, nodes, work, *arguments):
        """work(*arguments) within a budget of new nodes; None, and no node
        left behind, when the budget runs out."""
        first = len(self.var)
        self.budget = nodes
        self.journal = []
        try:
            return work(*arguments)
        except Overflow:
            for key in self.journal:
                self.cache.pop(key, None)
            for node in range(first, len(self.var)):
                del self.unique[(self.var[node], self.low[node], self.high[node])]
            del self.var[first:], self.low[first:], self.high[first:]
            return None
        finally:
            self.budget = None
            self.journal = None

    def negate(self, f):
        return self.ite(f, 0, 1)

    def quantify(self, f, levels, every, memo=None):
        """f for every, or for some, value of the variables at the given levels."""
        memo = {} if memo is None else memo
        if f < 2:
            return f
        if f in memo:
            return memo[f]
        low = self.quantify(self.low[f], levels, every, memo)
        high = self.quantify(self.high[f], levels, every, memo)
        if self.var[f] not in levels:
            node = self.make(self.var[f], low, high)
        elif every:
            node = self.ite(low, high, 0)
        else:
            node = self.ite(low, 1, high)
        memo[f] = node
        return node

    def sample(self, f, generator, counts, even):
        """One satisfying path of f, drawn in proportion to its assignments,
        or with even odds at each node."""
        bottom = len(self.levels)

        def level(node):
            return bottom if node < 2 else self.var[node]

        def count(node):
            if node < 2:
                return node
            if node not in counts:
                counts[node] = sum(count(c) << (level(c) - self.var[node] - 1)
                                   for c in (self.low[node], self.high[node]))
            return counts[node]

        path = {}
        while f > 1:
            if even:
                weights = [int(c != 0) for c in (self.low[f], self.high[f])]
            else:
                weights = [count(c) << (level(c) - self.var[f] - 1) for c in (self.low[f], self.high[f])]
            value = int(generator.randrange(sum(weights)) >= weights[0])
            path[self.var[f]] = value
            f = self.high[f] if value else self.low[f]
        return path

    def apply(self, tree, inputs):
        kind = tree[0]
        if kind == "name":
            return inputs[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.negate(self.apply(tree[1], inputs))
        parts = [self.apply(t, inputs) for t in tree[1]]
        result = parts[0]
        for part in parts[1:]:
            if kind == "and":
                result = self.ite(result, part, 0)
            elif kind == "or":
                result = self.ite(result, 1, part)
            else:
                result = self.ite(result, self.negate(part), part)
        return result

    def size(self, f):
        seen = set()
        pending = [f]
        while pending:
            node = pending.pop()
            if node > 1 and node not in seen:
                seen.add(node)
                pending.extend((self.low[node], self.high[node]))
        return len(seen)

    def trim(self):
        if len(self.cache) > BDD_CACHE:
            self.cache.clear()


class Exact:
    """Function of each net over the free variables, or None if undriven.

    A result that rests on a cut variable is marked assumed."""

    def __init__(self, circuit, bdd, simulation, cuts, mask):
        self.circuit = circuit
        self.bdd = bdd
        self.simulation = simulation
        self.cuts = cuts
        self.mask = mask
        self.nodes = {}
        self.assumed = set()

    def cut(self, net):
        value = self.simulation.values.get(net)
        support = self.simulation.support.get(net)
        if value is None:
            return None
        for polarity, key in ((0, (value, support)), (1, (self.mask ^ value, support))):
            if key in self.cuts:
                return self.bdd.negate(self.cuts[key]) if polarity else self.cuts[key]
        return None

    def node(self, net):
        if net in self.nodes:
            return self.nodes[net]
        self.nodes[net] = None
        node = self.build(net)
        self.nodes[net] = node
        return node

    def build(self, net):
        circuit = self.circuit
        bdd = self.bdd
        driver = circuit.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "const":
            return driver[1]
        if driver[0] == "port":
            held = FREE_INPUTS.get(raw_name(driver[1]).split("[")[0])
            if held is not None:
                return held
            return bdd.leaf("port " + raw_name(driver[1]))
        instance = circuit.netlist.instances[driver[0]]
        cell = circuit.cells[instance.master]
        if cell.kind in ("ff", "latch"):
            first, second = cell.storage[0]["variables"]
            stored = bdd.leaf("register " + register_key(instance.name))
            if storage_polarity(cell):
                stored = bdd.negate(stored)
            return bdd.apply(cell.functions[driver[1]], {first: stored, second: bdd.negate(stored)})
        if cell.kind == "macro":
            return bdd.leaf("macro " + pin_key(instance.name, driver[1]))
        if cell.kind == "icg":
            return bdd.leaf("clock " + plain(instance.name))
        found = self.cut(net)
        if found is not None:
            self.assumed.add(net)
            return found
        inputs = {}
        for pin in sorted(names_in(cell.functions[driver[1]])):
            source = instance.pins.get(pin)
            node = self.node(circuit.net(source)) if source is not None else None
            if node is None:
                return None
            inputs[pin] = node
            if circuit.net(source) in self.assumed:
                self.assumed.add(net)
        # A gate too large to build cuts its largest input, then the next.
        bdd.trim()
        while True:
            node = bdd.bounded(GATE_NODES, bdd.apply, cell.functions[driver[1]], inputs)
            if node is not None:
                return node
            self.assumed.add(net)
            pins = [pin for pin, node in inputs.items() if bdd.size(node) > 1]
            if not pins:
                return self.new_cut(net)
            pin = max(pins, key=lambda p: bdd.size(inputs[p]))
            source = circuit.net(instance.pins[pin])
            inputs[pin] = self.cut(source)
            if inputs[pin] is None:
                inputs[pin] = self.new_cut(source)
            self.nodes[source] = inputs[pin]
            self.assumed.add(source)

    def new_cut(self, net):
        # A net whose values say little gets a variable of its own.
        value = self.simulation.values.get(net)
        support = self.simulation.support.get(net)
        self.assumed.add(net)
        node = self.bdd.leaf(f"cut {len(self.bdd.levels)}")
        if value is not None and informative(value, self.mask.bit_length()):
            self.cuts[(value, support)] = node
        return node

    def sink(self, key):
        instance_name, pin = self.circuit.sinks[key]
        net = self.circuit.pin_net(instance_name, pin)
        if instance_name == "port" or not key.startswith("register "):
            return None if net is None else self.node(net)
        instance = self.circuit.netlist.instances[instance_name]
        cell = self.circuit.cells[instance.master]
        group = cell.storage[0]
        tree = parse_function(group.get("next_state") or group.get("data_in"))
        inputs = {}
        for name in sorted(names_in(tree)):
            source = instance.pins.get(name)
            node = self.node(self.circuit.net(source)) if source is not None else None
            if node is None:
                return None
            inputs[name] = node
        stored = self.bdd.apply(tree, inputs)
        return self.bdd.negate(stored) if storage_polarity(cell) else stored

    def sink_assumed(self, key):
        instance_name, pin = self.circuit.sinks[key]
        net = self.circuit.pin_net(instance_name, pin)
        return net in self.assumed


def cut_levels(bdd):
    return {level for key, level in bdd.levels.items() if key.startswith("cut ")}


def differ_everywhere(bdd, first, second):
    """Whether two functions differ on some free values whatever the cuts are."""
    node = bdd.bounded(GATE_NODES * 4, lambda: bdd.quantify(
        bdd.ite(first, bdd.negate(second), second), cut_levels(bdd), True))
    return bool(node)


def witnesses(bdd, first, second, count, generator):
    """Free values, drawn evenly, on which some values of the cuts part two functions."""
    node = bdd.bounded(GATE_NODES * 4, lambda: bdd.quantify(
        bdd.ite(first, bdd.negate(second), second), cut_levels(bdd), False))
    if not node:
        return []
    names = {level: key for key, level in bdd.levels.items()}
    counts = {}
    return [{names[level]: value
             for level, value in bdd.sample(node, generator, counts, index % 2).items()}
            for index in range(count)]


class Forced(Stimulus):
    """Random values, but for some variables held in some patterns."""

    def __init__(self, base, forces):
        super().__init__(base.patterns, base.salt)
        self.forces = forces

    def value(self, key):
        value = super().value(key)
        for mask, bits in self.forces.get(key, ()):
            value = value & ~mask | bits
        return value


def free_key(circuit, net):
    driver = circuit.driver.get(net)
    if driver is None or driver[0] == "const":
        return None
    if driver[0] == "port":
        return "port " + raw_name(driver[1])
    instance = circuit.netlist.instances[driver[0]]
    kind = circuit.cells[instance.master].kind
    if kind in ("ff", "latch"):
        return "register " + register_key(instance.name)
    if kind == "macro":
        return "macro " + pin_key(instance.name, driver[1])
    return None


def fanout(circuit, net):
    """Loads of a net, buffers and inverters looked through."""
    count = 0
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance_name, _ in circuit.loads.get(net, ()):
            if instance_name == "port":
                count += 1
                continue
            instance = circuit.netlist.instances[instance_name]
            cell = circuit.cells[instance.master]
            if cell.kind == "comb" and len(cell.inputs) == 1:
                pending.extend(circuit.net(instance.pins[p]) for p in cell.outputs if p in instance.pins)
            else:
                count += 1
    return count


def order_variables(bdd, circuit):
    """Levels of the free variables, set before any diagram is built.

    Variables of wide fan-out (selects, decodes, states) go on top, so that a
    multiplexer stays small; within one width the order is the one in which
    a walk from the sinks meets them, which interleaves the bits of adders."""
    met = {}
    seen = set()
    for key in sorted(circuit.sinks):
        instance_name, pin = circuit.sinks[key]
        pending = [circuit.pin_net(instance_name, pin)]
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            variable = free_key(circuit, net)
            if variable is not None:
                met.setdefault(variable, (len(met), net))
                continue
            driver = circuit.driver.get(net)
            if driver is None or driver[0] == "const":
                continue
            instance = circuit.netlist.instances[driver[0]]
            cell = circuit.cells[instance.master]
            if cell.kind == "comb":
                for name in sorted(names_in(cell.functions[driver[1]]), reverse=True):
                    if name in instance.pins:
                        pending.append(circuit.net(instance.pins[name]))
    width = {variable: fanout(circuit, net).bit_length() for variable, (_, net) in met.items()}
    for variable in sorted(met, key=lambda v: (-width[v], met[v][0])):
        bdd.leaf(variable)


def compare_sinks(start, new, start_sim, new_sim, start_exact, new_exact, stimulus):
    """Sinks that changed, and why: function, witness, value, inputs or new.

    Functions that differ only through a cut are simulated again with their
    free variables held where the diagrams say they part; a difference seen
    there is a witness, and else the sink falls back on simulation."""
    for key in sorted(new.sinks):
        new_exact.sink(key)
    reasons = {}
    decided = Counter()
    doubtful = {}
    generator = random.Random(1)
    for key in sorted(new_sim.sinks):
        if key not in start_sim.sinks:
            reasons[key] = "new"
            continue
        before, after = start_exact.sink(key), new_exact.sink(key)
        if before is not None and after is not None:
            assumed = start_exact.sink_assumed(key) or new_exact.sink_assumed(key)
            if before == after:
                decided["assumed cut" if assumed else "exact"] += 1
                continue
            if not assumed or differ_everywhere(new_exact.bdd, before, after):
                decided["exact"] += 1
                reasons[key] = "function"
                continue
            cubes = witnesses(new_exact.bdd, before, after, WITNESS_CUBES, generator)
            if cubes:
                doubtful[key] = cubes
                continue
        decided["simulation"] += 1
        if start_sim.sinks[key] != new_sim.sinks[key]:
            reasons[key] = "value"
        elif start_sim.sink_support[key] != new_sim.sink_support[key]:
            reasons[key] = "inputs"

    # Witness simulation
    slots = stimulus.width // WITNESS_PATTERNS
    pending = sorted(doubtful)
    while pending:
        batch, pending = pending[:slots // WITNESS_CUBES], pending[slots // WITNESS_CUBES:]
        forces = defaultdict(list)
        places = {}
        slot = 0
        for key in batch:
            places[key] = 0
            for cube in doubtful[key]:
                mask = ((1 << WITNESS_PATTERNS) - 1) << (slot * WITNESS_PATTERNS)
                places[key] |= mask
                for name, value in cube.items():
                    forces[name].append((mask, mask if value else 0))
                slot += 1
        forced = Forced(stimulus, forces)
        start_values = simulate(start, forced).sinks
        new_values = simulate(new, forced).sinks
        for key in batch:
            if (start_values[key] ^ new_values[key]) & places[key]:
                decided["witness"] += 1
                reasons[key] = "witness"
            else:
                decided["simulation"] += 1
                if start_sim.sinks[key] != new_sim.sinks[key]:
                    reasons[key] = "value"
                elif start_sim.sink_support[key] != new_sim.sink_support[key]:
                    reasons[key] = "inputs"
    return reasons, decided


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
def plain(key):
    """Name of a net or instance as the layout database writes it."""
    match = re.match(r"^\\(\S+)\s*(\[\d+\])?$", key)
    if match:
        return match.group(1) + (match.group(2) or "")
    return key


def read_def_names(path):
    """Instance and net names of a DEF, keyed by the name without escapes."""
    names = {}
    section = None
    item = re.compile(r"^\s*-\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS", "PINS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section in ("COMPONENTS", "NETS"):
                match = item.match(line)
                if match:
                    name = match.group(1)
                    names[(section, name.replace("\\", ""))] = name
    return names


class Names:
    """Names of the layout database for the edits."""

    def __init__(self, def_names):
        self.def_names = def_names
        self.missing = []

    def start(self, key, section):
        name = plain(key)
        found = self.def_names.get((section, name))
        if found is None:
            self.missing.append(f"{section.lower()[:-1]} {name}")
            return name
        return found

    @staticmethod
    def fresh(key):
        # A Verilog reader keeps brackets of a plain name escaped, so new
        # names take the form of the registers already in the database.
        if not key.startswith("\\") or re.match(r"^\\\S+\s+\[\d+\]$", key):
            return plain(key)
        return plain(key).replace("[", "\\[").replace("]", "\\]")


class Patch:
    """Edits of the start netlist, kept as its pins, loads and new cells."""

    def __init__(self, start, new, start_sim, new_sim, stimulus, cells, start_exact, new_exact):
        self.start = start
        self.new = new
        self.start_exact = start_exact
        self.new_exact = new_exact
        self.bdd = new_exact.bdd
        self.exact = {}           # patch net -> function, where not the start's
        self.cells = cells
        self.mask = stimulus.mask
        self.width = stimulus.width
        self.new_values = new_sim.values
        self.new_support = new_sim.support
        self.values = dict(start_sim.values)
        self.support = dict(start_sim.support)
        self.loads = {net: list(loads) for net, loads in start.loads.items()}
        self.pins = {name: dict(inst.pins) for name, inst in start.netlist.instances.items()}
        self.rewired = {}         # (instance, pin) -> start net
        self.added = {}           # name -> Instance
        self.added_nets = []
        self.made = {}            # new net -> patch net
        self.made_cells = {}      # new instance -> added instance
        self.repurposed = []
        self.clock_joins = []
        self.removed = []
        self.table = defaultdict(list)
        for net, value in start_sim.values.items():
            if self.reusable(net):
                self.table[value].append(net)
        for value, nets in self.table.items():
            nets.sort(key=self.preference)
        self.permutations = {}
        self.busy = set()

    # start nets that a new function may take
    def reusable(self, net):
        if net in self.start.clock_nets:
            return False
        driver = self.start.driver.get(net)
        if driver is None or driver[0] == "const":
            return False
        if driver[0] == "port":
            return True
        cell = self.cells[self.start.netlist.instances[driver[0]].master]
        return cell.kind != "icg"

    def preference(self, net):
        driver = self.start.driver[net]
        rank = 0
        if driver[0] != "port":
            cell = self.cells[self.start.netlist.instances[driver[0]].master]
            if cell.kind == "comb" and len(cell.inputs) == 1 and is_buffer(cell):
                rank = 1
        return (rank, net)

    def function(self, net):
        if net in self.exact:
            return self.exact[net]
        return self.start_exact.node(net)

    def same(self, old, net, opposite=False):
        """Whether a patch net carries a net of the new netlist, or its complement."""
        before, after = self.function(old), self.new_exact.node(net)
        if before is not None and after is not None:
            return before == (self.bdd.negate(after) if opposite else after)
        # Without exact functions, equal values alone are not trusted: a
        # start net that reads other registers can agree with the new one
        # on every pattern and still differ in a rare state.
        value = self.new_values[net] ^ (self.mask if opposite else 0)
        return (self.values.get(old) == value and self.support.get(old) == self.new_support[net]
                and informative(value, self.width))

    def lookup(self, net, opposite=False):
        value = self.new_values[net] ^ (self.mask if opposite else 0)
        for candidate in self.table.get(value, ())[:LOOKUP_CANDIDATES]:
            if (candidate not in self.busy and self.values.get(candidate) == value
                    and self.same(candidate, net, opposite)):
                return candidate
        return None

    def record(self, net, source):
        """Values and function of a patch net that carries a new net."""
        self.values[net] = self.new_values[source]
        self.support[net] = self.new_support[source]
        self.exact[net] = self.new_exact.node(source)

    # connections
    def connect(self, instance, pin, net):
        if instance in self.pins:
            old = self.pins[instance].get(pin)
            if old == net:
                return
            self.rewired.setdefault((instance, pin), old)
            if old is not None:
                self.loads[old].remove((instance, pin))
            self.pins[instance][pin] = net
        else:
            self.added[instance].pins[pin] = net
        self.loads.setdefault(net, []).append((instance, pin))

    def exclusive(self, net, owners):
        if net is None or net in self.start.clock_nets:
            return None
        if sorted(self.loads.get(net, [])) != sorted(owners):
            return None
        driver = self.start.driver.get(net)
        if driver is None or driver[0] in ("port", "const") or driver[0] in self.added:
            return None
        instance = self.start.netlist.instances[driver[0]]
        cell = self.cells[instance.master]
        if cell.kind != "comb":
            return None
        for pin in cell.outputs:
            other = self.pins[instance.name].get(pin)
            if other is not None and other != net and self.loads.get(other):
                return None
        return instance

    # the start net that carries a net of the new netlist
    def realize(self, net, old=None, owners=()):
        if old is not None and self.same(old, net):
            return old
        if net in self.made:
            return self.made[net]
        driver = self.new.driver.get(net)
        if driver is None:
            raise PatchError(f"new net {plain(net)} has no driver")
        if driver[0] == "const":
            return self.made.setdefault(net, self.tie(driver[1]))
        if driver[0] == "port":
            if driver[1] not in self.start.netlist.port_direction:
                raise PatchError(f"input {plain(net)} of the new netlist has no start port")
            return self.start.net(driver[1])
        hit = self.lookup(net)
        if hit is not None:
            return hit
        kept = self.repurpose(net, old, owners)
        if kept is not None:
            return kept
        hit = self.lookup(net, opposite=True)
        if hit is not None:
            return self.made.setdefault(net, self.inverter(net, hit))
        return self.copy(net, driver)

    def repurpose(self, net, old, owners):
        # The old net must not feed its own gate, so no lookup may return
        # it, nor any net of the chain above it, until it carries the new value.
        gate = self.exclusive(old, owners)
        if gate is None:
            return None
        self.busy.add(old)
        try:
            return self.rebuild(gate, net, old)
        finally:
            self.busy.discard(old)

    def rebuild(self, gate, net, old):
        new_gate = self.new.netlist.instances[self.new.driver[net][0]]
        new_cell = self.cells[new_gate.master]
        old_cell = self.cells[gate.master]
        if is_buffer(old_cell) and len(self.pins[gate.name]) == 2:
            pin = old_cell.inputs[0]
            source = self.pins[gate.name][pin]
            target = self.realize(net, source, [(gate.name, pin)])
            if target != source:
                self.connect(gate.name, pin, target)
            return self.retarget(gate, old, net, "buffer")
        if new_cell.kind != "comb" or len(new_cell.outputs) != 1 or len(old_cell.outputs) != 1:
            return None
        mapping = self.best_mapping(gate, old_cell, new_gate, new_cell)
        if mapping is None:
            return None
        for old_pin, new_pin in mapping:
            source = self.pins[gate.name].get(old_pin)
            wanted = self.new.net(new_gate.pins[new_pin])
            target = self.realize(wanted, source, [(gate.name, old_pin)])
            if target != source:
                self.connect(gate.name, old_pin, target)
        return self.retarget(gate, old, net, "gate")

    def retarget(self, gate, old, net, how):
        self.record(old, net)
        self.table[self.new_values[net]].insert(0, old)
        self.made[net] = old
        self.repurposed.append((raw_name(gate.name), how))
        return old

    def best_mapping(self, gate, old_cell, new_gate, new_cell):
        if len(old_cell.inputs) != len(new_cell.inputs) or len(old_cell.inputs) > 5:
            return None
        pair = (old_cell.name, new_cell.name)
        if pair not in self.permutations:
            old_pins = sorted(old_cell.inputs)
            target = truth_table(new_cell.functions[new_cell.outputs[0]], sorted(new_cell.inputs))
            found = []
            for order in itertools.permutations(old_pins):
                if truth_table(old_cell.functions[old_cell.outputs[0]], list(order)) == target:
                    found.append(list(zip(order, sorted(new_cell.inputs))))
            self.permutations[pair] = found
        best = None
        for mapping in self.permutations[pair]:
            score = 0
            for old_pin, new_pin in mapping:
                source = self.pins[gate.name].get(old_pin)
                wanted = self.new.net(new_gate.pins[new_pin])
                score += source is not None and self.same(source, wanted)
            if best is None or score > best[0]:
                best = (score, mapping)
        return None if best is None else best[1]

    # new cells and nets
    def add_net(self, name):
        if name in self.values or name in self.added_nets:
            raise PatchError(f"net {plain(name)} exists already")
        self.added_nets.append(name)
        return name

    def add_cell(self, name, master):
        if name in self.start.netlist.instances or name in self.added:
            raise PatchError(f"instance {plain(name)} exists already")
        if master not in self.cells:
            raise PatchError(f"cell {master} is not in the libraries")
        instance = Instance(name, master)
        self.added[name] = instance
        return instance

    def tie(self, level):
        master, pin = TIES[level]
        name = verilog_name(f"{PREFIX}tie{level}")
        net = verilog_name(f"{PREFIX}const{level}")
        if name not in self.added:
            self.add_cell(name, master)
            self.add_net(net)
            self.connect(name, pin, net)
            self.values[net] = self.mask if level else 0
            self.support[net] = 0
            self.exact[net] = level
        return net

    def inverter(self, net, source):
        name = verilog_name(f"{PREFIX}{plain(net)}")
        cell = self.cells[INVERTER]
        self.add_cell(verilog_name(f"{PREFIX}inv_{plain(net)}"), INVERTER)
        self.add_net(name)
        self.connect(verilog_name(f"{PREFIX}inv_{plain(net)}"), cell.inputs[0], source)
        self.connect(verilog_name(f"{PREFIX}inv_{plain(net)}"), cell.outputs[0], name)
        self.record(name, net)
        return name

    def copy(self, net, driver):
        source = self.new.netlist.instances[driver[0]]
        cell = self.cells[source.master]
        if source.name in self.made_cells:
            name = self.made_cells[source.name]
        else:
            if cell.kind in ("ff", "latch", "icg", "macro"):
                if cell.kind != "ff" and cell.kind != "latch":
                    raise PatchError(f"new {cell.kind} {plain(source.name)} is not handled")
                name = source.name
            else:
                name = verilog_name(PREFIX + plain(source.name))
            self.add_cell(name, source.master)
            self.made_cells[source.name] = name
        output = verilog_name(PREFIX + plain(net))
        self.add_net(output)
        self.connect(name, driver[1], output)
        self.record(output, net)
        self.made[net] = output
        if cell.kind == "comb":
            for pin in cell.inputs:
                wanted = source.pins.get(pin)
                if wanted is not None and pin not in self.added[name].pins:
                    self.connect(name, pin, self.realize(self.new.net(wanted)))
        return output

    # sinks
    def patch_sink(self, instance_name, pin, new_net):
        if instance_name == "port":
            raise PatchError(f"output port {plain(pin)} changed; ports are not patched")
        old = self.pins[instance_name].get(pin)
        target = self.realize(new_net, old, [(instance_name, pin)] if old else [])
        if target != old:
            self.connect(instance_name, pin, target)

    def finish_new_registers(self):
        """Data and clock of every register that only the new netlist has."""
        for key, source in sorted(self.new.registers.items()):
            if key in self.start.registers:
                continue
            cell = self.cells[source.master]
            if source.name not in self.made_cells:
                self.add_cell(source.name, source.master)
                self.made_cells[source.name] = source.name
                for pin in cell.outputs:
                    net = source.pins.get(pin)
                    if net is not None and self.new.net(net) not in self.made:
                        output = self.add_net(verilog_name(PREFIX + plain(self.new.net(net))))
                        self.connect(source.name, pin, output)
                        self.record(output, self.new.net(net))
                        self.made[self.new.net(net)] = output
            clocks = set(cell.clock_pins())
            for pin in cell.inputs:
                net = source.pins.get(pin)
                if net is None:
                    continue
                if pin in clocks:
                    root, start_net = self.clock_root(self.new.net(net))
                    self.clock_joins.append((source.name, pin, root))
                    self.connect(source.name, pin, start_net)
                else:
                    self.connect(source.name, pin, self.realize(self.new.net(net)))

    def clock_root(self, net):
        """Source of a clock in the new netlist, found again in the start."""
        while True:
            driver = self.new.driver.get(net)
            if driver is None or driver[0] == "const":
                raise PatchError(f"clock net {plain(net)} has no source")
            if driver[0] == "port":
                return plain(driver[1]), self.start.net(driver[1])
            instance = self.new.netlist.instances[driver[0]]
            cell = self.cells[instance.master]
            if cell.kind == "comb" and len(cell.inputs) == 1 and is_buffer(cell):
                net = self.new.net(instance.pins[cell.inputs[0]])
                continue
            start_instance = self.start.netlist.instances.get(instance.name)
            if start_instance is None or driver[1] not in start_instance.pins:
                raise PatchError(f"clock source {plain(instance.name)}/{driver[1]} "
                                 "is not in the start netlist")
            if cells_function(self.cells, start_instance.master) != cells_function(self.cells, instance.master):
                raise PatchError(f"clock source {plain(instance.name)} differs in function")
            return f"{plain(instance.name)}/{driver[1]}", self.start.net(start_instance.pins[driver[1]])

    def sweep(self):
        """Start gates that the patch left without a load, and those before them."""
        pending = [self.start.driver.get(old) for old in self.rewired.values() if old]
        pending = [driver[0] for driver in pending if driver and driver[0] in self.pins]
        removed = set()
        while pending:
            name = pending.pop()
            if name in removed:
                continue
            instance = self.start.netlist.instances[name]
            cell = self.cells[instance.master]
            if cell.kind not in ("comb", "tie"):
                continue
            outputs = [self.pins[name].get(p) for p in cell.outputs]
            outputs = [net for net in outputs if net is not None]
            if not outputs or any(net in self.start.clock_nets for net in outputs):
                continue
            if any(self.loads.get(net) for net in outputs):
                continue
            removed.add(name)
            for pin in cell.inputs:
                net = self.pins[name].get(pin)
                if net is None:
                    continue
                self.loads[net].remove((name, pin))
                if not self.loads[net]:
                    driver = self.start.driver.get(net)
                    if driver and driver[0] not in ("port", "const") and driver[0] in self.pins:
                        pending.append(driver[0])
        self.removed = sorted(removed)


def is_buffer(cell):
    if cell.kind != "comb" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return False
    return cell.functions[cell.outputs[0]] == ("name", cell.inputs[0])


def cells_function(cells, master):
    cell = cells[master]
    if cell.kind == "comb":
        return tuple(truth_table(cell.functions[p], sorted(cell.inputs)) for p in sorted(cell.outputs))
    return cell.kind


# -----------------------------------------------------------------------------
# Diagnosis of a large patch
# -----------------------------------------------------------------------------
def cone_interior(patch, net, memo):
    """Nets of the new cone that no start net carries, up to the cut."""
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    driver = patch.new.driver.get(net)
    stop = (driver is None or driver[0] in ("port", "const")
            or patch.lookup(net) or patch.lookup(net, opposite=True))
    if stop:
        return memo[net]
    instance = patch.new.netlist.instances[driver[0]]
    cell = patch.cells[instance.master]
    inside = {net}
    if cell.kind == "comb":
        for pin in cell.inputs:
            if pin in instance.pins:
                inside |= cone_interior(patch, patch.new.net(instance.pins[pin]), memo)
    memo[net] = frozenset(inside)
    return memo[net]


def group_names(names):
    groups = Counter(re.sub(r"\[\d+\]", "[*]", name) for name in names)
    return [f"{name} ({count})" if count > 1 else name for name, count in sorted(groups.items())]


def buffered_source(patch, net):
    while True:
        driver = patch.new.driver.get(net)
        if not driver or driver[0] in ("port", "const"):
            return net
        instance = patch.new.netlist.instances[driver[0]]
        if not is_buffer(patch.cells[instance.master]):
            return net
        net = patch.new.net(instance.pins[patch.cells[instance.master].inputs[0]])


def diagnose(patch, changed):
    """New nets, buffer trees taken as one, that the most changed sinks read."""
    memo = {}
    users = defaultdict(set)
    for key, net in changed.items():
        for inner in cone_interior(patch, net, memo):
            users[buffered_source(patch, inner)].add(key)
    shared = sorted(users.items(), key=lambda item: (-len(item[1]), item[0]))
    report = []
    for net, keys in shared[:5]:
        if len(keys) < 2:
            break
        driver = patch.new.driver.get(net)
        if driver and driver[0] not in ("port", "const"):
            instance = patch.new.netlist.instances[driver[0]]
            source = f"{driver[1]} of {plain(instance.name)} ({instance.master})"
        else:
            source = "an input" if driver else "nothing"
        report.append({"net": plain(net), "driver": source, "sinks": len(keys),
                       "registers": group_names(k.split(" ", 1)[1] for k in sorted(keys))})
    return report


# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------
def tcl_word(text):
    return text if re.match(r"^[A-Za-z0-9_./$]+$", text) else "{" + text + "}"


def patched_netlist(patch):
    start = patch.start.netlist
    netlist = Netlist("patched")
    netlist.module = start.module
    netlist.port_order = start.port_order
    netlist.ports = start.ports
    netlist.buses = start.buses
    netlist.port_direction = start.port_direction
    netlist.assigns = start.assigns
    removed = set(patch.removed)
    for name, instance in start.instances.items():
        if name in removed:
            continue
        copy = Instance(name, instance.master)
        copy.pins = {pin: net for pin, net in patch.pins[name].items() if net is not None}
        netlist.instances[name] = copy
    for name, instance in patch.added.items():
        netlist.instances[name] = instance
    return netlist


def edit_lines(patch, names):
    added_nets = set(patch.added_nets)

    def instance(key):
        return names.fresh(key) if key in patch.added else names.start(key, "COMPONENTS")

    def net(key):
        return names.fresh(key) if key in added_nets else names.start(key, "NETS")

    joined = {(inst, pin) for inst, pin, _ in patch.clock_joins}
    lines = [f"# Written by scripts/eco_patch.py from {patch.start.netlist.name} "
             f"and {patch.new.netlist.name}"]
    for key in patch.added_nets:
        lines.append(f"eco_net_add     {{{net(key)}}}")
    for key, added in patch.added.items():
        lines.append(f"eco_cell_add    {{{instance(key)}}} {added.master}")
    rewires = sorted((inst, pin, old) for (inst, pin), old in patch.rewired.items()
                     if patch.pins[inst].get(pin) != old and inst not in patch.removed)
    for inst, pin, old in rewires:
        if old is not None:
            lines.append(f"eco_disconnect  {{{instance(inst)}}} {tcl_word(pin)}")
    for inst, pin, old in rewires:
        lines.append(f"eco_connect     {{{instance(inst)}}} {tcl_word(pin)} "
                     f"{{{net(patch.pins[inst][pin])}}}")
    for key, added in patch.added.items():
        for pin, target in added.pins.items():
            if (key, pin) not in joined:
                lines.append(f"eco_connect     {{{instance(key)}}} {tcl_word(pin)} {{{net(target)}}}")
    for inst, pin, root in patch.clock_joins:
        lines.append(f"eco_clock       {{{instance(inst)}}} {tcl_word(pin)} {{{root}}}")
    for key in patch.removed:
        lines.append(f"eco_cell_remove {{{instance(key)}}}")
    return lines, rewires


# -----------------------------------------------------------------------------
# Check of the patched netlist
# -----------------------------------------------------------------------------
def connection_faults(circuit, cells):
    faults = list(circuit.problems)
    for instance in circuit.netlist.instances.values():
        cell = cells[instance.master]
        for pin in cell.inputs:
            net = instance.pins.get(pin)
            if net is None:
                faults.append(f"input {plain(instance.name)}/{pin} is not connected")
            elif circuit.net(net) not in circuit.driver:
                faults.append(f"input {plain(instance.name)}/{pin} is on undriven net {plain(net)}")
    return faults


def check_patched(path, cells, options, new, start_faults):
    """Simulation of the patched netlist, on values the patch never saw."""
    faults = []
    netlist = read_verilog(path, cells)
    circuit = Circuit(netlist, cells, options)
    for fault in connection_faults(circuit, cells):
        if fault not in start_faults:
            faults.append(fault)
    if faults:
        return faults, Counter()
    stimulus = Stimulus(options.patterns, salt="check ")
    expected = simulate(new, stimulus)
    found = simulate(circuit, stimulus)
    bdd = Bdd()
    order_variables(bdd, new)
    cuts = {}
    reasons, decided = compare_sinks(circuit, new, found, expected,
                                     Exact(circuit, bdd, found, cuts, stimulus.mask),
                                     Exact(new, bdd, expected, cuts, stimulus.mask), stimulus)
    for key, why in sorted(reasons.items()):
        if why == "new":
            faults.append(f"sink {key} is missing")
        elif why != "inputs":
            faults.append(f"sink {key} differs from the new netlist ({why})")
    for key in sorted(set(new.registers) - set(circuit.registers)):
        faults.append(f"register {key} is missing")
    return faults, decided


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def spoil(patch, kind):
    """One wrong edit, to see the check fail."""
    if kind == "sink":
        for (inst, pin), old in sorted(patch.rewired.items()):
            if old is not None and patch.pins[inst].get(pin) != old:
                patch.pins[inst][pin] = old
                return f"{plain(inst)}/{pin} left on {plain(old)}"
    if kind == "float":
        for name, instance in patch.added.items():
            cell = patch.cells[instance.master]
            for pin in cell.inputs:
                if pin in instance.pins:
                    del instance.pins[pin]
                    return f"{plain(name)}/{pin} left open"
    raise PatchError(f"nothing to spoil for --break {kind}")


def run(options):
    cells = read_liberty(options.lib)
    start = Circuit(read_verilog(options.start, cells), cells, options)
    new = Circuit(read_verilog(options.new, cells), cells, options)
    for circuit in (start, new):
        if circuit.problems:
            raise PatchError(f"{circuit.netlist.name}: " + "; ".join(circuit.problems[:5]))
    start_faults = set(connection_faults(start, cells))

    stimulus = Stimulus(options.patterns)
    start_sim = simulate(start, stimulus)
    new_sim = simulate(new, stimulus)
    for key, value in new_sim.sinks.items():
        if value is None:
            raise PatchError(f"sink {key} of the new netlist is not connected")
    new_registers = sorted(set(new.registers) - set(start.registers))
    lost_registers = sorted(set(start.registers) - set(new.registers))

    bdd = Bdd()
    order_variables(bdd, new)
    cuts = {}
    new_exact = Exact(new, bdd, new_sim, cuts, stimulus.mask)
    start_exact = Exact(start, bdd, start_sim, cuts, stimulus.mask)
    reasons, decided = compare_sinks(start, new, start_sim, new_sim, start_exact, new_exact,
                                     stimulus)
    changed = {key: new.pin_net(*new.sinks[key]) for key in reasons}
    lost_sinks = sorted(k for k in start.sinks if k not in new.sinks
                        and not k.startswith("register "))
    if lost_sinks:
        raise PatchError("sinks that the new netlist lacks: " + ", ".join(lost_sinks[:10]))

    patch = Patch(start, new, start_sim, new_sim, stimulus, cells, start_exact, new_exact)
    shared = diagnose(patch, {k: v for k, v in changed.items() if k in start.sinks})
    cells_by_sink = {}
    for key, net in changed.items():
        if key not in start.sinks:
            if not key.startswith("register "):
                raise PatchError(f"new sink {key} is not handled")
            continue
        before = len(patch.added)
        patch.patch_sink(*start.sinks[key], net)
        cells_by_sink[key] = len(patch.added) - before
    patch.finish_new_registers()
    patch.sweep()

    if options.break_edit:
        print(f"eco_patch: spoiled on purpose: {spoil(patch, options.break_edit)}")
    # A failed run must leave no edits of an earlier one behind.
    os.makedirs(options.out, exist_ok=True)
    edits_path = os.path.join(options.out, "edits.tcl")
    for stale in (edits_path, os.path.join(options.out, "patch.json")):
        if os.path.exists(stale):
            os.remove(stale)
    patched_path = os.path.join(options.out, "patched.v")
    write_verilog(patched_netlist(patch), cells, patched_path)
    names = Names(read_def_names(options.def_file))
    lines, rewires = edit_lines(patch, names)
    if names.missing:
        raise PatchError("names not in the start DEF: " + ", ".join(names.missing[:10]))

    # The layout stage refuses a net and an instance of the same name.
    instance_names = {plain(n) for n in start.netlist.instances} | {plain(n) for n in patch.added}
    net_names = set(start.driver) | set(start.loads) | set(patch.added_nets)
    clashes = sorted(instance_names & {plain(n) for n in net_names})
    if clashes:
        raise PatchError("names of both a net and an instance: " + ", ".join(clashes[:10]))

    added = Counter(instance.master for instance in patch.added.values())
    new_clocks = {plain(inst): root for inst, _, root in patch.clock_joins}
    summary = {
        "start": options.start,
        "new": options.new,
        "patterns": stimulus.width,
        "cells_added": sum(added.values()),
        "cells_added_by_master": dict(sorted(added.items())),
        "cells_removed": len(patch.removed),
        "cells_removed_names": [plain(n) for n in patch.removed],
        "nets_added": len(patch.added_nets),
        "pins_rewired": len(rewires),
        "pins_rewired_list": [f"{plain(i)}/{p}" for i, p, _ in rewires],
        "gates_reused": [f"{name} ({how})" for name, how in patch.repurposed],
        "sinks_decided": dict(decided),
        "changed_sinks": {k: {"why": reasons[k], "cells": cells_by_sink.get(k, 0)}
                          for k in changed if k in start.sinks},
        "changed_registers": sorted(k.split(" ", 1)[1] for k in changed
                                    if k.startswith("register ") and k in start.sinks),
        "new_registers": {plain(new.registers[k].name): {
            "master": new.registers[k].master,
            "clock_root": new_clocks.get(plain(new.registers[k].name))} for k in new_registers},
        "registers_without_counterpart": lost_registers,
        "floating_inputs_in_start": len(start_faults),
        "ignored_ports": options.ignore_port,
        "ignored_macro_pins": options.ignore_macro_pin,
    }

    faults = []
    summary["shared_new_nets"] = shared
    if summary["cells_added"] > options.max_cells:
        faults.append(f"{summary['cells_added']} cells added, more than {options.max_cells}")
        costly = sorted(cells_by_sink.items(), key=lambda item: (-item[1], item[0]))[:6]
        faults.append("most cells go to " + ", ".join(f"{k.split(' ', 1)[1]} ({n})" for k, n in costly))
        for item in summary["shared_new_nets"]:
            faults.append(f"new net {item['net']}, {item['driver']}, feeds {item['sinks']} "
                          "changed sinks: " + ", ".join(item["registers"][:8]))
    # The check builds diagrams of its own.
    del patch, start_exact, new_exact, bdd
    check, checked = check_patched(patched_path, cells, options, new, start_faults)
    faults.extend(check)
    summary["sinks_checked"] = dict(checked)
    summary["check"] = "pass" if not faults else "fail"
    summary["faults"] = faults[:200]
    with open(os.path.join(options.out, "patch.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    if not faults:
        with open(edits_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    print(f"eco_patch: {len(changed)} sinks changed, {len(new_registers)} new registers, "
          f"{summary['cells_added']} cells added, {summary['cells_removed']} removed, "
          f"{summary['pins_rewired']} pins rewired, {len(summary['gates_reused'])} gates reused")
    for master, count in sorted(added.items()):
        print(f"  added {count:4d} {master}")
    for key in lost_registers:
        print(f"  register without counterpart: {key}")
    for fault in faults:
        print(f"eco_patch: FAIL {fault}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-cells", type=int, default=100)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--ignore-port", nargs="*", default=["scan_out*"])
    parser.add_argument("--ignore-macro-pin", nargs="*", default=[])
    parser.add_argument("--break", dest="break_edit", choices=("sink", "float"))
    options = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        return run(options)
    except PatchError as error:
        print(f"eco_patch: FAIL {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import subprocess
from collections import defaultdict
from pathlib import Path

CONST0 = "<0>"
CONST1 = "<1>"
SIGNATURE_BITS = 4096
SCAN_PINS = ("SE", "SI")
CLAMP_NOR = "NOR2x1_ASAP7_75t_R"
CLAMP_OR = "OR2x2_ASAP7_75t_R"


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.compiled = {}

    def output_pins(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def input_pins(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def direction(self, pin):
        return self.directions.get(pin.split("[")[0])

    def evaluate(self, pin, values, mask):
        if pin not in self.compiled:
            text = self.functions[pin]
            names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
            body = text.replace("!", "~").replace("*", "&").replace("+", "|")
            if body.strip() in ("0", "1"):
                body = "MASK" if body.strip() == "1" else "0"
            self.compiled[pin] = (names, eval(f"lambda {', '.join(names + ['MASK'])}: ({body}) & MASK"))
        names, function = self.compiled[pin]
        return function(*[values[name] for name in names], mask)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as source:
            stack = []
            cell = None
            pin = None
            for line in source:
                stripped = line.strip()
                group = re.match(r"(\w+)\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{", stripped)
                stack.extend(["?"] * (stripped.count("{") - (1 if group else 0)))
                if group:
                    kind, name = group.groups()
                    stack.append(kind)
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("pin", "bus") and cell and stack.count("pin") + stack.count("bus") == 1:
                        pin = name
                    elif kind in ("ff", "latch", "ff_bank", "latch_bank", "memory") and cell:
                        cell.sequential = True
                elif cell is not None:
                    attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if attribute:
                        key, value = attribute.groups()
                        if key == "direction" and pin:
                            cell.directions[pin] = value.strip()
                        elif key == "function" and pin:
                            cell.functions[pin] = value.strip()
                        elif key == "clock_gating_integrated_cell":
                            cell.sequential = True
                for _ in range(stripped.count("}")):
                    if not stack:
                        break
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                        pin = None
    # A cell with an output of no function, a macro, is a black box.
    for cell in cells.values():
        if any(pin not in cell.functions for pin in cell.output_pins()):
            cell.sequential = True
    return cells


# VERILOG
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.S | re.X)


def odb_name(text):
    """An escaped identifier as the layout database keeps it, brackets escaped."""
    return text.replace("[", "\\[").replace("]", "\\]")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "escaped":
            tokens.append(("name", odb_name(match.group("escaped"))))
        else:
            tokens.append((kind, match.group(kind)))
    return tokens


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", text)
    if not match:
        value, width = int(text), 32
    else:
        width = int(match.group(1)) if match.group(1) else 32
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise ValueError(f"unknown bits in the constant {text}")
        value = int(digits, base)
    return [CONST1 if value >> bit & 1 else CONST0 for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def expression(self, module):
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if self.tokens[self.position][0] == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.take()
                bounds = None
                if self.peek() == "[":
                    self.take("[")
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    bounds = (high, low)
                while True:
                    name = self.take()
                    if bounds:
                        module.ranges[name] = bounds
                    if token != "wire":
                        module.directions[name] = token
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
                continue
            if token == "assign":
                raise SyntaxError(f"{module.name}: assign statements are not read")
            cell = self.take()
            if self.peek() == "#":
                raise SyntaxError(f"{module.name}: parameters on an instance of {cell}")
            name = self.take()
            self.take("(")
            connections = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                connections[pin] = self.expression(module)
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append((cell, name, connections))

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            module = self.module()
            found[module.name] = module
        return found


class Netlist:
    """A flat netlist, named as the layout database names it: hierarchy joined
    by '/', brackets of escaped names escaped."""

    def __init__(self, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)

    def add(self, name, master, pins):
        self.instances[name] = (master, pins)
        cell = self.cells.get(master)
        for pin, net in pins.items():
            if net is None:
                continue
            if cell and cell.direction(pin) == "output":
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def remove_load(self, net, name, pin):
        self.loads[net].remove((name, pin))

    def cell(self, name):
        return self.cells.get(self.instances[name][0])


def read_verilog(path, top, cells):
    modules = Parser(tokenize(Path(path).read_text())).modules()
    netlist = Netlist(cells)
    root = modules[top]
    for port in root.ports:
        for bit in root.bits(port):
            netlist.ports[bit] = root.directions[port]
            if root.directions[port] == "input":
                netlist.drivers[bit] = (None, bit)
            else:
                netlist.loads[bit].append((None, bit))

    def expand(module, prefix, binding):
        def resolve(bit):
            if bit in (CONST0, CONST1) or bit in binding:
                return binding.get(bit, bit)
            return prefix + bit

        for cell, name, connections in module.instances:
            if cell in modules:
                child = modules[cell]
                inner = {}
                for pin, bits in connections.items():
                    formal = child.bits(pin)
                    if bits and len(formal) != len(bits):
                        raise ValueError(f"{prefix}{name}: pin {pin} has {len(bits)} bits, the port {len(formal)}")
                    for formal_bit, bit in zip(formal, bits):
                        inner[formal_bit] = resolve(bit)
                expand(child, prefix + name + "/", inner)
                continue
            if cell not in cells and not any(connections.values()):
                continue
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = resolve(bits[0])
                elif not bits:
                    pins[pin] = None
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = resolve(bit)
            netlist.add(prefix + name, cell, pins)

    expand(root, "", {})
    return netlist


# LEAVES AND SIGNATURES
def register_name(instance):
    """A register's name without the synthesis suffix ($_DFF_P_ and the like)."""
    return instance.split("$_")[0]


def leaf_key(netlist, net):
    """What a cone stops at, named alike in both netlists, or None for logic."""
    if net in (CONST0, CONST1):
        return ("const", net)
    driver = netlist.drivers.get(net)
    if driver is None:
        return ("undriven", net)
    instance, pin = driver
    if instance is None:
        return ("port", pin)
    cell = netlist.cell(instance)
    if cell is None or cell.sequential:
        return ("reg", register_name(instance), pin)
    return None


def biased_word(generator, size, depth):
    """Random bits, mostly 0 for a negative depth and mostly 1 for a positive
    one: one in 2**|depth| goes the other way."""
    word = generator.getrandbits(size)
    for _ in range(abs(depth) - 1):
        other = generator.getrandbits(size)
        word = word | other if depth > 0 else word & other
    return word


def leaf_value(key):
    """A leaf's random bits, alike in both netlists. Uniform bits miss wide
    conditions (a register file that is all idle, say), so most blocks are
    biased: all leaves one way, each leaf its own way, or one way with a few
    leaves against it."""
    generator = random.Random(repr(key))
    size = 64
    depths = [-6, -4, -2, 2, 4, 6]
    value = 0
    for block in range(SIGNATURE_BITS // size):
        mode = block % 4
        shared = depths[(block // 4) % len(depths)]
        if mode == 0:
            depth = 1
        elif mode == 1:
            depth = shared
        elif mode == 2:
            depth = generator.choice(depths)
        else:
            depth = -shared if generator.random() < 0.125 else shared
        value |= biased_word(generator, size, depth) << (block * size)
    return value


class Simulator:
    def __init__(self, netlist):
        self.netlist = netlist
        self.mask = (1 << SIGNATURE_BITS) - 1
        self.values = {CONST0: 0, CONST1: self.mask}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = leaf_key(self.netlist, current)
            if key is not None:
                if key[0] == "undriven":
                    raise ValueError(f"undriven net {current}")
                self.values[current] = leaf_value(key)
                stack.pop()
                continue
            instance, _ = self.netlist.drivers[current]
            master, pins = self.netlist.instances[instance]
            cell = self.netlist.cells[master]
            missing = [pins[pin] for pin in cell.input_pins() if pins.get(pin) is not None and pins[pin] not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 4 * len(self.netlist.instances):
                    raise RuntimeError(f"combinational loop through {current}")
                continue
            inputs = {pin: self.values[pins[pin]] if pins.get(pin) is not None else 0 for pin in cell.input_pins()}
            for output in cell.output_pins():
                if pins.get(output) is not None:
                    self.values[pins[output]] = cell.evaluate(output, inputs, self.mask)
            stack.pop()
        return self.values[net]


def cone(netlist, net):
    """Instances of the combinational fan-in of a net, up to its leaves."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if leaf_key(netlist, current) is not None:
            continue
        instance, _ = netlist.drivers[current]
        found.add(instance)
        master, pins = netlist.instances[instance]
        for pin, other in pins.items():
            if other is not None and netlist.cells[master].direction(pin) == "input":
                stack.append(other)
    return found


# STRUCTURE
class Structure:
    """Nets of a netlist as literals of a shared graph, node * 2 + negation.
    Buffers, inverter pairs, pin order, constant and unused inputs and the
    polarity of inputs and outputs are taken out, so that equal literals of
    two netlists prove equal functions over the shared leaves."""

    tables = {}

    def __init__(self, nodes):
        self.nodes = nodes

    def node(self, key):
        if key not in self.nodes:
            self.nodes[key] = len(self.nodes) + 1
        return self.nodes[key]

    @classmethod
    def table(cls, cell, pin):
        key = (cell.name, pin)
        if key not in cls.tables:
            inputs = cell.input_pins()
            rows = []
            for row in range(1 << len(inputs)):
                values = {name: row >> index & 1 for index, name in enumerate(inputs)}
                rows.append(cell.evaluate(pin, values, 1))
            cls.tables[key] = (inputs, rows)
        return cls.tables[key]

    def gate(self, rows, literals):
        literals = list(literals)
        # input negations into the table
        for index, literal in enumerate(literals):
            if literal & 1:
                rows = [rows[row ^ (1 << index)] for row in range(len(rows))]
                literals[index] = literal ^ 1
        # constant, unused and repeated inputs out
        index = 0
        while index < len(literals):
            literal = literals[index]
            width = len(literals)
            low = [row for row in range(1 << width) if not row >> index & 1]
            fixed = None
            if literal == 0:
                fixed = 0
            elif literals.index(literal) < index:
                fixed = literals.index(literal)
            if fixed is None and all(rows[row] == rows[row | 1 << index] for row in low):
                fixed = 0
            if fixed is None:
                index += 1
                continue
            if fixed == 0 or literal == 0:
                kept = [rows[row] for row in low]
            else:
                kept = [rows[row | ((row >> fixed & 1) << index)] for row in low]
            rows = kept
            literals.pop(index)
        # inputs in order
        order = sorted(range(len(literals)), key=lambda position: literals[position])
        if order != list(range(len(literals))):
            width = len(literals)
            permuted = []
            for row in range(1 << width):
                original = 0
                for new_position, old_position in enumerate(order):
                    original |= (row >> new_position & 1) << old_position
                permuted.append(rows[original])
            rows = permuted
            literals = [literals[position] for position in order]
        negated = rows[0]
        if negated:
            rows = [1 - value for value in rows]
        if not literals:
            return negated
        if len(literals) == 1 and rows == [0, 1]:
            return literals[0] ^ negated
        return self.node(("gate", tuple(rows), tuple(literals))) * 2 + negated


def structure(netlist, nodes):
    """Literal of every net that an endpoint reads, computed on demand."""
    graph = Structure(nodes)
    literals = {CONST0: 0, CONST1: 1}

    def literal(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in literals:
                stack.pop()
                continue
            key = leaf_key(netlist, current)
            if key is not None:
                if key[0] == "undriven":
                    raise ValueError(f"undriven net {current}")
                literals[current] = graph.node(("leaf", key)) * 2
                stack.pop()
                continue
            instance, pin = netlist.drivers[current]
            master, pins = netlist.instances[instance]
            cell = netlist.cells[master]
            inputs, _ = Structure.table(cell, pin)
            missing = [pins[name] for name in inputs if pins.get(name) is not None and pins[name] not in literals]
            if missing:
                stack.extend(missing)
                if len(stack) > 4 * len(netlist.instances):
                    raise RuntimeError(f"combinational loop through {current}")
                continue
            for output in cell.output_pins():
                if pins.get(output) is None:
                    continue
                names, rows = Structure.table(cell, output)
                literals[pins[output]] = graph.gate(rows, [literals[pins[name]] if pins.get(name) is not None else 0
                                                           for name in names])
            stack.pop()
        return literals[net]

    return literal


# PROOF
class Aig:
    """And-inverter graph of cones over shared leaves, in AIGER literals."""

    def __init__(self):
        self.inputs = {}
        self.ands = []
        self.hashed = {}
        self.literals = {}

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = None
            self.ands.append(None)
            self.inputs[key] = len(self.ands) * 2
        return self.inputs[key]

    def conjunction(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0 or left == right ^ 1:
            return 0
        if left == 1 or left == right:
            return right
        key = (left, right)
        if key not in self.hashed:
            self.ands.append(key)
            self.hashed[key] = len(self.ands) * 2
        return self.hashed[key]

    def function(self, text, operands):
        """A Liberty function (!, *, + and parentheses) over literals."""
        tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()]", text)
        position = 0

        def primary():
            nonlocal position
            token = tokens[position]
            position += 1
            if token == "!":
                return primary() ^ 1
            if token == "(":
                term = disjunction()
                position += 1
                return term
            if token in ("0", "1"):
                return int(token)
            return operands[token]

        def conjunction():
            nonlocal position
            term = primary()
            while position < len(tokens) and tokens[position] == "*":
                position += 1
                term = self.conjunction(term, primary())
            return term

        def disjunction():
            nonlocal position
            term = conjunction()
            while position < len(tokens) and tokens[position] == "+":
                position += 1
                term = self.conjunction(term ^ 1, conjunction() ^ 1) ^ 1
            return term

        return disjunction()

    def net(self, side, netlist, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.literals:
                stack.pop()
                continue
            leaf = leaf_key(netlist, current)
            if leaf is not None:
                if leaf[0] == "const":
                    self.literals[(side, current)] = 1 if current == CONST1 else 0
                else:
                    self.literals[(side, current)] = self.input(leaf)
                stack.pop()
                continue
            instance, _ = netlist.drivers[current]
            master, pins = netlist.instances[instance]
            cell = netlist.cells[master]
            missing = [pins[name] for name in cell.input_pins()
                       if pins.get(name) is not None and (side, pins[name]) not in self.literals]
            if missing:
                stack.extend(missing)
                continue
            operands = {name: self.literals[(side, pins[name])] if pins.get(name) is not None else 0
                        for name in cell.input_pins()}
            for output in cell.output_pins():
                if pins.get(output) is not None:
                    self.literals[(side, pins[output])] = self.function(cell.functions[output], operands)
            stack.pop()
        return self.literals[(side, net)]

    def write(self, path, outputs):
        """Binary AIGER: inputs first, then the gates in their order."""
        order = {}
        for index, pair in enumerate(self.ands):
            if pair is None:
                order[index + 1] = len(order) + 1
        for index, pair in enumerate(self.ands):
            if pair is not None:
                order[index + 1] = len(order) + 1

        def renamed(literal):
            return literal if literal < 2 else order[literal >> 1] * 2 + (literal & 1)

        gates = [pair for pair in self.ands if pair is not None]
        data = bytearray(f"aig {len(order)} {len(self.inputs)} 0 {len(outputs)} {len(gates)}\n".encode())
        data += "".join(f"{renamed(literal)}\n" for literal in outputs).encode()
        for index, pair in enumerate(self.ands):
            if pair is None:
                continue
            left = order[index + 1] * 2
            high, low = sorted((renamed(pair[0]), renamed(pair[1])), reverse=True)
            for delta in (left - high, high - low):
                while delta >= 0x80:
                    data.append(delta & 0x7F | 0x80)
                    delta >>= 7
                data.append(delta)
        Path(path).write_bytes(bytes(data))


def prove(pairs, start, patched, work):
    """Each pair of nets proved equal (True) or different (False) by ABC, with
    a miter output a pair over the shared leaves: SAT sweeping first, then a
    SAT run on each output that it leaves."""
    aig = Aig()
    outputs = []
    for start_net, patched_net in pairs:
        left = aig.net("s", start, start_net)
        right = aig.net("p", patched, patched_net)
        both = aig.conjunction(left, right)
        neither = aig.conjunction(left ^ 1, right ^ 1)
        outputs.append(aig.conjunction(both ^ 1, neither ^ 1))
    work = Path(work)
    aig.write(work.with_suffix(".aig"), outputs)
    swept = work.with_suffix(".swept")
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {work.with_suffix('.aig')}; strash; &get -n; &fraig; "
                             f"&put; write_aiger {swept}.aig"],
                            capture_output=True, text=True)
    binary = Path(f"{swept}.aig")
    if result.returncode != 0 or not binary.is_file():
        raise SystemExit(f"eco_cones.py: ABC failed: {result.stdout[-800:]}{result.stderr[-800:]}")
    data = binary.read_bytes()
    header_end = data.index(b"\n")
    header = data[:header_end].split()
    inputs, latches, count = int(header[2]), int(header[3]), int(header[4])
    lines = data[header_end + 1:].split(b"\n", latches + count)
    literals = [int(line.split()[0]) for line in lines[latches:latches + count]]
    if count != len(pairs) or inputs != len(aig.inputs):
        raise SystemExit(f"eco_cones.py: ABC's miter has {count} outputs for {len(pairs)} pairs")

    # Outputs that the sweep left are solved one by one.
    left = [index for index, literal in enumerate(literals) if literal != 0]
    verdicts = [True if literal == 0 else None for literal in literals]
    if left:
        script = "; ".join(f"read_aiger {binary}; strash; cone -O {index}; dsat" for index in left)
        result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
        answers = re.findall(r"^(SATISFIABLE|UNSATISFIABLE)", result.stdout, re.M)
        if len(answers) != len(left):
            raise SystemExit(f"eco_cones.py: ABC solved {len(answers)} of {len(left)} outputs")
        for index, answer in zip(left, answers):
            verdicts[index] = answer == "UNSATISFIABLE"
    return verdicts


# COMPARISON
def endpoints(netlist):
    """Sequential instances by register name."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell is None:
            raise ValueError(f"{name}: no Liberty cell {master}")
        if cell.sequential:
            key = register_name(name)
            if key in found:
                raise ValueError(f"two registers named {key}")
            found[key] = name
    return found


def compare(start, patched, start_registers, patched_registers, scan_ports, work):
    """Endpoints whose inputs differ, (register, pin) pairs and output ports
    other than those of the scan chains, and those left undecided. Equal
    structure proves a pair equal, different signatures prove it changed, and
    SAT sweeping decides the rest."""
    nodes = {}
    start_literal = structure(start, nodes)
    patched_literal = structure(patched, nodes)
    start_simulation = Simulator(start)
    patched_simulation = Simulator(patched)
    pairs = []
    for key in sorted(set(start_registers) & set(patched_registers)):
        start_pins = start.instances[start_registers[key]][1]
        patched_master, patched_pins = patched.instances[patched_registers[key]]
        for pin in patched.cells[patched_master].input_pins():
            if pin in SCAN_PINS or patched_pins.get(pin) is None:
                continue
            if start_pins.get(pin) is None:
                raise ValueError(f"{start_registers[key]}: pin {pin} is not connected in the routed netlist")
            pairs.append(((key, pin), start_pins[pin], patched_pins[pin]))
    for port, direction in sorted(patched.ports.items()):
        if direction == "output" and port.split("[")[0] not in scan_ports:
            pairs.append(((None, port), port, port))

    changed = []
    open_pairs = []
    structural = 0
    for endpoint, start_net, patched_net in pairs:
        if start_literal(start_net) == patched_literal(patched_net):
            structural += 1
        elif start_simulation.value(start_net) != patched_simulation.value(patched_net):
            changed.append(endpoint)
        else:
            open_pairs.append((endpoint, start_net, patched_net))
    verdicts = prove([(start_net, patched_net) for _, start_net, patched_net in open_pairs], start, patched,
                     work) if open_pairs else []
    undecided = []
    proved = 0
    for (endpoint, _, _), verdict in zip(open_pairs, verdicts):
        if verdict is None:
            undecided.append(endpoint)
        elif verdict:
            proved += 1
        else:
            changed.append(endpoint)
    print(f"compared {len(pairs)} endpoints: {structural} equal by structure, {proved} proved equal, "
          f"{len(changed)} changed, {len(undecided)} undecided")
    return sorted(changed, key=str), undecided


# CLAMPS
def clamp(start, registers, base, counter):
    """Index register base[4:0] read as 0 above 23: t = NOR2(QN[4], QN[3]) and
    QN'[i] = OR2(QN[i], t) take every load of QN[i] but the scan chain's."""
    bits = []
    for bit in range(5):
        key = f"{base}\\[{bit}\\]"
        if key not in registers:
            raise ValueError(f"clamp: no register {key}")
        bits.append(registers[key])
    outputs = [start.instances[name][1]["QN"] for name in bits]
    edits = []
    limit = f"eco_net_{next(counter)}"
    edits.append(("cell", f"eco_{next(counter)}", CLAMP_NOR,
                  {"A": ("pin", bits[4], "QN"), "B": ("pin", bits[3], "QN"), "Y": ("new", limit)}))
    start.add(edits[-1][1], CLAMP_NOR, {"A": outputs[4], "B": outputs[3], "Y": limit})
    for name, output in zip(bits, outputs):
        clamped = f"eco_net_{next(counter)}"
        kept = []
        for load, pin in list(start.loads[output]):
            if load is None or pin in SCAN_PINS or load.startswith("eco_") or only_scan(start, load):
                continue
            if only_own(start, load, name):
                kept.append((load, pin))
                continue
            start.remove_load(output, load, pin)
            start.instances[load][1][pin] = clamped
            start.loads[clamped].append((load, pin))
        cell_name = f"eco_{next(counter)}"
        edits.append(("move", ("pin", name, "QN"), clamped, kept))
        edits.append(("cell", cell_name, CLAMP_OR, {"A": ("pin", name, "QN"), "B": ("new", limit), "Y": ("new", clamped)}))
        start.add(cell_name, CLAMP_OR, {"A": output, "B": limit, "Y": clamped})
    return edits


def only_own(netlist, instance, register):
    """Logic that feeds nothing but the register's own D pin, such as the
    hold branch of its enable, which reads the raw value in the patched RTL."""
    stack = [instance]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > 64:
            return False
        master, pins = netlist.instances[current]
        cell = netlist.cells[master]
        if cell.sequential:
            return False
        for output in cell.output_pins():
            for load, pin in netlist.loads.get(pins.get(output), []):
                if load is None:
                    return False
                if load == register:
                    if pin != "D":
                        return False
                    continue
                if netlist.cell(load).sequential:
                    return False
                stack.append(load)
    return True


def only_scan(netlist, instance):
    """A buffer whose loads are scan inputs only, through further buffers."""
    master, pins = netlist.instances[instance]
    if not re.match(r"(BUF|HB)", master):
        return False
    cell = netlist.cells[master]
    for output in cell.output_pins():
        for load, pin in netlist.loads.get(pins.get(output), []):
            if load is None:
                return False
            if pin != "SI" and not only_scan(netlist, load):
                return False
    return True


# SCAN CHAINS
def read_chains(path):
    header = []
    chains = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            header.append(line)
            continue
        if line.strip():
            chain, position, name = line.split()
            chains[int(chain)].append((int(position), name))
    return header, {chain: [name for _, name in sorted(flops)] for chain, flops in chains.items()}


def write_chains(path, header, chains, source):
    lines = [f"# Generated by scripts/eco_cones.py from {source}, with the ECO's"
             " registers taken out of and put into their chains."]
    lines += [line for line in header if not line.startswith("# Generated")]
    for chain in sorted(chains):
        lines += [f"{chain} {position} {name}" for position, name in enumerate(chains[chain])]
    Path(path).write_text("\n".join(lines) + "\n")


# TCL EDIT LIST
def tcl_reference(reference):
    return "{" + " ".join("{" + part + "}" for part in reference) + "}"


def tcl_edits(edits):
    lines = []
    for edit in edits:
        kind = edit[0]
        if kind == "cell" or kind == "flop":
            _, name, master, pins = edit
            connections = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in sorted(pins.items()))
            lines.append(f"eco_{kind} {{{name}}} {master} {{{connections}}}")
        elif kind == "move":
            kept = " ".join(f"{{{{{load}}} {pin}}}" for load, pin in edit[3])
            lines.append(f"eco_move_loads {tcl_reference(edit[1])} {{{edit[2]}}} {{{kept}}}")
        elif kind == "attach":
            lines.append(f"eco_attach {{{edit[1]}}} {edit[2]} {tcl_reference(edit[3])}")
        elif kind == "attach_port":
            lines.append(f"eco_attach_port {{{edit[1]}}} {tcl_reference(edit[2])}")
        elif kind == "bypass":
            lines.append(f"eco_bypass {{{edit[1]}}}")
        elif kind == "insert":
            lines.append(f"eco_insert {{{edit[1]}}} {{{edit[2]}}}")
        elif kind == "sweep":
            lines.append("eco_sweep {")
            lines += [f"  {{{name}}}" for name in sorted(edit[1])]
            lines.append("}")
        elif kind == "removed":
            lines.append("eco_check_removed {")
            lines += [f"  {{{name}}}" for name in sorted(edit[1])]
            lines.append("}")
        else:
            raise ValueError(kind)
    return lines


# ECO
def scan_twin(master):
    twin, count = re.subn(r"^DFFHQN(x[0-9])_", r"SDFH\1_", master)
    if not count:
        raise ValueError(f"no scan twin for {master}")
    return twin


def module_of(name):
    """The module part of a flat name: u_a.u_b.reg gives u_a.u_b, x/y/z gives x/y."""
    plain = register_name(name)
    cut = max(plain.rfind("/"), plain.rfind("."))
    return plain[:cut] if cut > 0 else ""


def main():
    parser = argparse.ArgumentParser(
        description="Edit list of a functional ECO: the patched netlist's cones of the changed registers, "
                    "copied into the routed netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--start", required=True, help="routed netlist of the start")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="scan chains of the start")
    parser.add_argument("--scan-ports", nargs="+", default=["scan_out"],
                        help="output ports that layout stitches to the scan chains, not compared")
    parser.add_argument("--clamp", action="append", default=[],
                        help="a 5-bit index register that every use reads as 0 above 23")
    parser.add_argument("--registers", required=True, help="committed list of the changed registers")
    parser.add_argument("--write-registers", action="store_true", help="rewrite that list instead of checking it")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--chains-out", required=True, help="scan chains after the ECO")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    start = read_verilog(args.start, args.top, cells)
    patched = read_verilog(args.patched, args.top, cells)
    start_registers = endpoints(start)
    patched_registers = endpoints(patched)
    counter = iter(range(1, 1 << 30))
    print(f"start {len(start.instances)} cells, {len(start_registers)} registers; "
          f"patched {len(patched.instances)} cells, {len(patched_registers)} registers")

    edits = []
    for base in args.clamp:
        edits += clamp(start, start_registers, base, counter)

    changed, undecided = compare(start, patched, start_registers, patched_registers, args.scan_ports,
                                 Path(args.edits).with_suffix(".miter"))
    if undecided:
        raise SystemExit(f"eco_cones.py: {len(undecided)} endpoints undecided, such as {undecided[:5]}")
    ports = [port for key, port in changed if key is None]
    if ports:
        raise SystemExit(f"eco_cones.py: output ports differ, which the ECO does not handle: {' '.join(ports)}")
    added = sorted(set(patched_registers) - set(start_registers))
    removed = sorted(set(start_registers) - set(patched_registers))

    # register list
    listing = [f"changed {key} {pin}" for key, pin in changed]
    listing += [f"added {key}" for key in added] + [f"removed {key}" for key in removed]
    listing += [f"clamped {base}" for base in args.clamp]
    registers = Path(args.registers)
    text = ("# Generated by scripts/eco_cones.py: registers whose next state differs between the routed\n"
            "# netlist and the patched RTL's netlist, as kind, register and pin.\n" + "\n".join(listing) + "\n")
    if args.write_registers:
        registers.write_text(text)
    elif not registers.is_file() or registers.read_text() != text:
        Path(args.edits).with_suffix(".registers").write_text(text)
        raise SystemExit(f"eco_cones.py: the changed registers differ from {registers}; "
                         f"found {Path(args.edits).with_suffix('.registers')}")

    # cones of the patched netlist
    targets = [(patched_registers[key], pin) for key, pin in changed]
    targets += [(patched_registers[key], pin) for key in added for pin in
                patched.cell(patched_registers[key]).input_pins() if pin != "CLK"]
    copied = set()
    for name, pin in targets:
        net = patched.instances[name][1].get(pin)
        if net is not None:
            copied |= cone(patched, net)
    new_nets = {}

    def reference(net):
        key = leaf_key(patched, net)
        if key is None:
            if net not in new_nets:
                new_nets[net] = f"eco_net_{next(counter)}"
            return ("new", new_nets[net])
        if key[0] == "port":
            return ("port", key[1])
        if key[0] == "reg":
            if key[1] in start_registers:
                return ("pin", start_registers[key[1]], key[2])
            if key[1] in added:
                return ("new", f"eco_net_{key[1]}_{key[2]}")
        raise SystemExit(f"eco_cones.py: cone leaf {key} has no counterpart in the routed netlist")

    # added registers first, so that cones may read them
    flops = []
    for key in added:
        name = patched_registers[key]
        master, pins = patched.instances[name]
        module = module_of(name)
        neighbours = sorted(other for other_key, other in start_registers.items()
                            if module_of(other) == module and start.cell(other).name.startswith("SDFH"))
        if not neighbours:
            raise SystemExit(f"eco_cones.py: no routed register of {module} to clock {name}")
        connections = {"CLK": ("pin", neighbours[0], "CLK"), "SE": ("pin", neighbours[0], "SE")}
        for pin, net in pins.items():
            if pin == "CLK" or net is None:
                continue
            connections[pin] = (("new", f"eco_net_{key}_{pin}") if cells[master].direction(pin) == "output"
                                else reference(net))
        flops.append((name, neighbours[0]))
        edits.append(("flop", name, scan_twin(master), connections))

    for instance in sorted(copied):
        master, pins = patched.instances[instance]
        cell_name = f"eco_{next(counter)}"
        connections = {pin: reference(net) for pin, net in pins.items() if net is not None}
        edits.append(("cell", cell_name, master, connections))

    for key, pin in changed:
        net = patched.instances[patched_registers[key]][1][pin]
        edits.append(("attach", start_registers[key], pin, reference(net)))

    # scan chains: removed registers bypassed, added ones after their clock's register
    header, chains = read_chains(args.chains)
    for key in removed:
        edits.append(("bypass", start_registers[key]))
    for name, neighbour in flops:
        edits.append(("insert", name, neighbour))
    gone = {start_registers[key] for key in removed}
    for chain, names in chains.items():
        kept = [name for name in names if name not in gone]
        for name, neighbour in flops:
            if neighbour in kept:
                kept.insert(kept.index(neighbour) + 1, name)
        chains[chain] = kept
    on_chains = {name for names in chains.values() for name in names}
    missing = [name for name, _ in flops if name not in on_chains]
    if missing:
        raise SystemExit(f"eco_cones.py: no chain for {' '.join(missing)}")
    write_chains(args.chains_out, header, chains, args.chains)

    # old cones, swept where nothing reads them any more
    swept = set()
    for key, pin in changed:
        swept |= cone(start, start.instances[start_registers[key]][1][pin])
    for key in removed:
        name = start_registers[key]
        swept.add(name)
        for pin in start.cell(name).input_pins():
            net = start.instances[name][1].get(pin)
            if pin not in SCAN_PINS and net is not None:
                swept |= cone(start, net)
    swept = {name for name in swept if not re.match(r"TIE", start.instances[name][0])}
    edits.append(("sweep", swept))
    if removed:
        edits.append(("removed", gone))

    lines = [f"# Generated by scripts/eco_cones.py from {args.start} and {args.patched}.",
             f"# {len(changed)} register pins changed, {len(added)} registers added, {len(removed)} removed,",
             f"# {len(copied)} cells copied, {len(swept)} candidates for the sweep."]
    Path(args.edits).write_text("\n".join(lines + tcl_edits(edits)) + "\n")
    print(f"changed {len(changed)} register pins, added {len(added)}, removed {len(removed)}, "
          f"clamped {len(args.clamp)}; {len(copied)} cells copied, {len(swept)} old cells to sweep")
    for line in listing:
        print("  " + line)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compare two synthesized netlists cone by cone and write the edit script of a functional ECO."""

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

CELL_SUFFIX = re.compile(r"^([A-Za-z0-9]+?)x(p?\d+(p\d+)?f?)_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


class MappingError(Exception):
    pass


def cell_kind(master):
    match = CELL_SUFFIX.match(master)
    return match.group(1) if match else master


def is_register(master):
    return cell_kind(master) in ("DFFHQN", "SDFH", "DFFHQ", "DFFASRHQN")


# pins of a flop with an asynchronous set and clear
ASYNC_PINS = ("SETN", "RESETN")


def is_async_register(master):
    return cell_kind(master) == "DFFASRHQN"


def is_clock_gate(master):
    return cell_kind(master) == "ICG"


def is_buffer(master):
    kind = cell_kind(master)
    return kind.startswith("BUF") or kind.startswith("HB")


def register_key(name):
    return name.split("$", 1)[0]


def read_lef_pins(paths):
    """Pin directions and bus widths of every cell in the LEF files."""
    pins = {}
    macros = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    pins[cell] = {}
                elif cell and words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                    macros.add(cell)
                elif cell and words[0] == "PIN":
                    pin = words[1]
                elif cell and pin and words[0] == "DIRECTION":
                    pins[cell][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell:
                        cell = None
    return pins, macros


class Function:
    """A cell output's Boolean function from Liberty, evaluated on bit vectors."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_]\w*|[!'*&|+^()01]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise MappingError(f"cannot read the function {text!r}")
        self.inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.position += 1
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.position += 1
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not(self):
        if self.peek() == "!":
            self.position += 1
            node = ("not", self.parse_not())
        elif self.peek() == "(":
            self.position += 1
            node = self.parse_or()
            if self.peek() != ")":
                raise MappingError(f"unbalanced function {self.text!r}")
            self.position += 1
        elif self.peek() in ("0", "1"):
            node = ("constant", int(self.peek()))
            self.position += 1
        elif self.peek() is not None and re.match(r"[A-Za-z_]", self.peek()):
            node = ("pin", self.peek())
            self.position += 1
        else:
            raise MappingError(f"cannot read the function {self.text!r}")
        while self.peek() == "'":
            self.position += 1
            node = ("not", node)
        return node

    def evaluate(self, values, mask=MASK):
        def walk(node):
            kind = node[0]
            if kind == "pin":
                return values[node[1]]
            if kind == "constant":
                return mask if node[1] else 0
            if kind == "not":
                return ~walk(node[1]) & mask
            result = walk(node[1][0])
            for child in node[1][1:]:
                if kind == "and":
                    result &= walk(child)
                elif kind == "or":
                    result |= walk(child)
                else:
                    result ^= walk(child)
            return result
        return walk(self.tree)

    def rows(self):
        """Input rows, in the order of self.inputs, for which the output is 1."""
        count = len(self.inputs)
        size = 1 << count
        values = {}
        for index, pin in enumerate(self.inputs):
            values[pin] = sum(1 << row for row in range(size) if (row >> index) & 1)
        table = self.evaluate(values, (1 << size) - 1)
        return ["".join(str((row >> index) & 1) for index in range(count))
                for row in range(size) if (table >> row) & 1]


def read_liberty_functions(paths):
    """Output functions of every combinational cell in the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"\bIQN?\b|CLK", text):
                        continue
                    functions.setdefault(cell, {})[pin] = Function(text)
    return functions


def leaf_vector(leaf):
    seed = int.from_bytes(hashlib.sha1(repr(leaf).encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(PATTERNS)


def entropic(vector):
    ones = bin(vector).count("1")
    return PATTERNS // 64 < ones < PATTERNS - PATTERNS // 64


class Netlist:
    """A flat structural netlist of library cells, kept bit by bit."""

    def __init__(self, path, lef_pins, macros, functions):
        self.path = path
        self.lef_pins = lef_pins
        self.macros = macros
        self.functions = functions
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.read(path)
        self.index()

    # parsing
    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        modules = 0

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            if expected is not None and token != expected:
                raise MappingError(f"{path}: expected {expected!r}, found {token!r} at token {position}")
            position += 1
            return token

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        while position < len(tokens):
            token = take()
            if token == "module":
                modules += 1
                if modules > 1:
                    raise MappingError(f"{path}: more than one module, the netlist must be flat")
                take()
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                bits = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    bits = (high, low)
                while True:
                    name = name_of(take())
                    if bits:
                        self.ranges[name] = bits
                    if token != "wire":
                        self.ports[name] = token.upper()
                    if take() == ";":
                        break
            elif token == "assign":
                left = self.expression(tokens, position)
                position = left[1]
                take("=")
                right = self.expression(tokens, position)
                position = right[1]
                take(";")
                if len(left[0]) != len(right[0]):
                    raise MappingError(f"{path}: assign of unequal widths")
                for target, source in zip(left[0], right[0]):
                    self.aliases[target] = source
            elif token == "endmodule":
                continue
            else:
                master = token
                if tokens[position] == "#":
                    raise MappingError(f"{path}: parameters on {master} are not supported")
                name = name_of(take())
                take("(")
                connections = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = self.expression(tokens, position)
                    take(")")
                    connections[pin] = bits
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                self.instances[name] = (master, self.pin_bits(master, name, connections))

    def expression(self, tokens, position):
        """Bits of an expression, most significant first, and the position after it."""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while True:
                part, position = self.expression(tokens, position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "}":
                    raise MappingError(f"{self.path}: bad concatenation at token {position}")
                return bits, position + 1
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise MappingError(f"{self.path}: unknown constant {token}")
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
        name = token[1:] if token.startswith("\\") else token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{name}[{high}]"], position + 3
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [name], position

    def pin_bits(self, master, name, connections):
        pins = self.lef_pins.get(master)
        if pins is None:
            raise MappingError(f"{self.path}: {name} is a {master}, which no LEF describes")
        widths = defaultdict(int)
        for pin in pins:
            match = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if match:
                widths[match.group(1)] = max(widths[match.group(1)], int(match.group(2)) + 1)
        result = {}
        for pin, bits in connections.items():
            if not bits:
                continue
            if pin in widths:
                if len(bits) != widths[pin]:
                    raise MappingError(f"{self.path}: {name}.{pin} has {len(bits)} bits of {widths[pin]}")
                for index, bit in enumerate(reversed(bits)):
                    result[f"{pin}[{index}]"] = bit
            elif pin in pins:
                if len(bits) != 1:
                    raise MappingError(f"{self.path}: {name}.{pin} is one bit, given {len(bits)}")
                result[pin] = bits[0]
            else:
                raise MappingError(f"{self.path}: {master} has no pin {pin}")
        return result

    # connectivity
    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def direction(self, master, pin):
        return self.lef_pins[master][pin]

    def index(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            for bit in self.port_bits(port):
                if direction == "INPUT":
                    self.drivers[self.resolve(bit)] = ("port", bit)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.drivers:
                        raise MappingError(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, _) in self.instances.items():
            if is_register(master):
                key = register_key(name)
                if key in self.registers:
                    raise MappingError(f"{self.path}: two registers named {key}")
                self.registers[key] = name
        self.memo = {}
        self.vectors = {}

    def function(self, master, pin):
        try:
            return self.functions[master][pin]
        except KeyError:
            raise MappingError(f"{self.path}: no Liberty function for {master} pin {pin}") from None

    def value(self, net):
        """The net's values under the shared random patterns of the cone's leaves."""
        root = self.source(net)
        if root[0] == "constant":
            return MASK if root[1] == "1" else 0
        if root[0] != "cell":
            return leaf_vector(root)
        stack = [root]
        while stack:
            item = stack[-1]
            if item in self.vectors:
                stack.pop()
                continue
            _, name, pin = item
            master, pins = self.instances[name]
            function = self.function(master, pin)
            values = {}
            waiting = False
            for input_pin in function.inputs:
                if input_pin not in pins:
                    raise MappingError(f"{self.path}: {name} leaves pin {input_pin} open")
                child = self.source(pins[input_pin])
                if child[0] == "constant":
                    values[input_pin] = MASK if child[1] == "1" else 0
                elif child[0] != "cell":
                    values[input_pin] = leaf_vector(child)
                elif child in self.vectors:
                    values[input_pin] = self.vectors[child]
                else:
                    stack.append(child)
                    waiting = True
            if waiting:
                continue
            stack.pop()
            self.vectors[item] = function.evaluate(values)
        return self.vectors[root]

    def write_blif(self, path, outputs, leaves):
        """The cones of (name, net) pairs as a BLIF model whose inputs are the given leaves."""
        names = {}
        lines = []

        def signal(net):
            root = self.source(net)
            if root[0] == "constant":
                key = ("constant", root[1])
                if key not in names:
                    names[key] = f"const_{root[1]}"
                    lines.append(f".names const_{root[1]}" + ("\n1" if root[1] == "1" else ""))
                return names[key]
            if root[0] != "cell":
                return leaf_name(root)
            stack = [root]
            while stack:
                item = stack[-1]
                if item in names:
                    stack.pop()
                    continue
                _, name, pin = item
                master, pins = self.instances[name]
                function = self.function(master, pin)
                inputs = []
                waiting = False
                for input_pin in function.inputs:
                    child = self.source(pins[input_pin])
                    if child[0] == "constant":
                        inputs.append(signal(pins[input_pin]))
                    elif child[0] != "cell":
                        inputs.append(leaf_name(child))
                    elif child in names:
                        inputs.append(names[child])
                    else:
                        stack.append(child)
                        waiting = True
                if waiting:
                    continue
                stack.pop()
                output = f"n{len(names)}"
                names[item] = output
                lines.append(f".names {' '.join(inputs)} {output}")
                lines.extend(f"{row} 1" for row in function.rows())
            return names[root]

        body = []
        for output, net in outputs:
            body.append((output, signal(net)))
        with open(path, "w") as handle:
            handle.write(".model cones\n")
            handle.write(".inputs " + " ".join(sorted(leaf_name(leaf) for leaf in leaves)) + "\n")
            handle.write(".outputs " + " ".join(output for output, _ in body) + "\n")
            handle.write("\n".join(lines) + "\n")
            for output, internal in body:
                handle.write(f".names {internal} {output}\n1 1\n")
            handle.write(".end\n")

    def leaves(self, nets):
        """Every leaf under the given nets."""
        found = set()
        seen = set()
        stack = [self.source(net) for net in nets]
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            if item[0] == "constant":
                continue
            if item[0] != "cell":
                found.add(item)
                continue
            _, name, pin = item
            master, pins = self.instances[name]
            for input_pin in self.function(master, pin).inputs:
                stack.append(self.source(pins[input_pin]))
        return found

    def port_bits(self, port):
        if port in self.ranges:
            high, low = self.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]

    def output_bits(self):
        return [bit for port, direction in self.ports.items() if direction == "OUTPUT"
                for bit in self.port_bits(port)]

    # structure
    def source(self, net):
        """What drives a net, seen through buffers: a leaf or a logic cell's output pin."""
        net = self.resolve(net)
        seen = 0
        while True:
            if net.startswith("1'b"):
                return ("constant", net[3])
            driver = self.drivers.get(net)
            if driver is None:
                raise MappingError(f"{self.path}: net {net} has no driver")
            if driver[0] == "port":
                return ("port", driver[1])
            _, name, pin = driver
            master, pins = self.instances[name]
            kind = cell_kind(master)
            if is_buffer(master):
                net = pins["A"]
                seen += 1
                if seen > 1000:
                    raise MappingError(f"{self.path}: buffer loop at {net}")
                continue
            if kind == "TIEHI":
                return ("constant", "1")
            if kind == "TIELO":
                return ("constant", "0")
            if is_register(master):
                return ("register", register_key(name), pin)
            if is_clock_gate(master):
                return ("gate", name)
            if master in self.macros:
                return ("macro", name, pin)
            return ("cell", name, pin)

    def signature(self, net):
        """A hash of the structure behind a net, blind to buffers, drive strength and threshold."""
        root = self.source(net)
        if root[0] != "cell":
            return repr(root)
        stack = [root]
        while stack:
            item = stack[-1]
            if item in self.memo:
                stack.pop()
                continue
            _, name, pin = item
            master, pins = self.instances[name]
            parts = []
            waiting = False
            for input_pin in sorted(p for p in pins if self.direction(master, p) != "OUTPUT"):
                child = self.source(pins[input_pin])
                if child[0] != "cell":
                    parts.append((input_pin, repr(child)))
                elif child in self.memo:
                    parts.append((input_pin, self.memo[child]))
                else:
                    stack.append(child)
                    waiting = True
            if waiting:
                continue
            stack.pop()
            text = repr((cell_kind(master), pin, parts))
            self.memo[item] = hashlib.sha1(text.encode()).hexdigest()
        return self.memo[root]

    def endpoints(self):
        """Every point at which a cone ends, with the signature of what reaches each of its pins."""
        result = {}
        for name, (master, pins) in self.instances.items():
            if is_register(master):
                point = {"D": self.signature(pins["D"]), "CLK": repr(self.source(pins["CLK"]))}
                for pin in ASYNC_PINS:
                    if pin in pins:
                        point[pin] = self.signature(pins[pin])
                result[("register", register_key(name))] = point
            elif is_clock_gate(master):
                result[("gate", name)] = {
                    "ENA": self.signature(pins["ENA"]), "CLK": repr(self.source(pins["CLK"]))}
            elif master in self.macros:
                result[("macro", name)] = {pin: self.signature(net) for pin, net in pins.items()
                                           if self.direction(master, pin) != "OUTPUT"}
        for bit in self.output_bits():
            result[("output", bit)] = {"": self.signature(bit)}
        return result


class EditScript:
    """The new netlist's cones, copied cell by cell into the layout's database.

    A signal of the new netlist whose values equal those of a net of the layout is taken from
    that net instead of being copied; every such pair is proved afterwards.
    """

    def __init__(self, new, layout, prefix, reuse, banned):
        self.new = new
        self.layout = layout
        self.prefix = prefix
        self.copied = {}
        self.cells = []
        self.nets = []
        self.reused = {}
        self.constants = set()
        self.layout_nets = {}
        if reuse:
            for net in sorted(layout.drivers):
                driver = layout.drivers[net]
                if driver[0] != "cell" or net in banned:
                    continue
                master = layout.instances[driver[1]][0]
                if is_buffer(master) or is_register(master) or is_clock_gate(master) or master in layout.macros:
                    continue
                if cell_kind(master) in ("TIEHI", "TIELO"):
                    continue
                vector = layout.value(net)
                if entropic(vector):
                    self.layout_nets.setdefault(vector, net)

    def reference(self, net):
        """The Tcl reference of a net of the new netlist, copying its cone where needed."""
        root = self.new.source(net)
        kind = root[0]
        if kind == "constant":
            self.constants.add(root[1])
            return f"{{constant {root[1]}}}"
        if kind == "port":
            return f"{{port {tcl_word(root[1])}}}"
        if kind == "register":
            if root[2] != "QN":
                raise MappingError(f"register {root[1]} is read from pin {root[2]}, not QN")
            if root[1] in self.layout.registers:
                return f"{{register {tcl_word(self.layout.registers[root[1]])}}}"
            return f"{{register {tcl_word(self.new.registers[root[1]])}}}"
        if kind == "gate":
            if root[1] not in self.layout.instances:
                raise MappingError(f"clock gate {root[1]} is not in the layout")
            return f"{{gate {tcl_word(root[1])}}}"
        if kind == "macro":
            if root[1] not in self.layout.instances:
                raise MappingError(f"macro {root[1]} is not in the layout")
            return f"{{macro {tcl_word(root[1])} {tcl_word(root[2])}}}"
        return self.copy_cell(root)

    def copy_cell(self, root):
        if root in self.copied:
            return self.copied[root]
        net = root_net(self.new, root)
        layout_net = self.layout_nets.get(self.new.value(net))
        if layout_net is not None:
            reference = f"{{net {tcl_word(layout_net)}}}"
            self.reused[net] = layout_net
            self.copied[root] = reference
            return reference
        _, name, pin = root
        master, pins = self.new.instances[name]
        cell = f"{self.prefix}{len(self.cells)}"
        entry = [cell, master, []]
        self.cells.append(entry)
        for output_pin in sorted(p for p in pins if self.new.direction(master, p) == "OUTPUT"):
            output = f"{self.prefix}net_{len(self.nets)}"
            self.nets.append(output)
            entry[2].append((output_pin, f"{{net {output}}}"))
            self.copied[("cell", name, output_pin)] = f"{{net {output}}}"
        for input_pin in sorted(p for p in pins if self.new.direction(master, p) != "OUTPUT"):
            entry[2].append((input_pin, self.reference(pins[input_pin])))
        return self.copied[root]


def leaf_name(leaf):
    return "leaf_" + hashlib.sha1(repr(leaf).encode()).hexdigest()[:16]


def equal_cones(layout, new, pairs, work):
    """Pairs (layout net, new net) whose functions differ, proved with ABC's combinational check."""
    if not pairs:
        return set()
    leaves = layout.leaves([first for first, _ in pairs]) | new.leaves([second for _, second in pairs])
    remaining = dict(enumerate(pairs))
    differing = set()
    for _ in range(len(pairs) + 1):
        if not remaining:
            return differing
        layout.write_blif(os.path.join(work, "layout.blif"),
                          [(f"pair_{index}", pair[0]) for index, pair in remaining.items()], leaves)
        new.write_blif(os.path.join(work, "new.blif"),
                       [(f"pair_{index}", pair[1]) for index, pair in remaining.items()], leaves)
        result = subprocess.run(["yosys-abc", "-c", "cec layout.blif new.blif"], cwd=work,
                                capture_output=True, text=True, timeout=1800)
        text = result.stdout + result.stderr
        if "Networks are equivalent" in text:
            return differing
        failed = re.findall(r"Output (pair_\d+):", text)
        if "NOT EQUIVALENT" not in text or not failed:
            raise MappingError(f"the equivalence check gave no answer:\n{text[-2000:]}")
        for output in failed:
            index = int(output.split("_")[1])
            differing.add(remaining.pop(index))
    raise MappingError("the equivalence check did not settle")


def root_net(netlist, root):
    _, name, pin = root
    return netlist.instances[name][1][pin]


def tcl_word(text):
    if re.search(r"[\s{}\[\]$\\\"]", text):
        return "{" + text + "}"
    return text


def scan_twin(master):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        raise MappingError(f"register cell {master} has no scan twin")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def clock_reference(source):
    if source[0] == "port":
        return f"{{clock {tcl_word(source[1])}}}"
    if source[0] == "gate":
        return f"{{gate {tcl_word(source[1])}}}"
    raise MappingError(f"clock from {source} cannot be mapped")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesis netlist of the routed design")
    parser.add_argument("--new", required=True, help="synthesis netlist of the changed design")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--edits", required=True, help="Tcl edit script to write")
    parser.add_argument("--summary", required=True, help="text summary to write")
    parser.add_argument("--prefix", default="eco_hs_")
    parser.add_argument("--no-reuse", action="store_true",
                        help="copy every cone to its leaves, never taking equal logic from the layout")
    parser.add_argument("--max-changed", type=int, default=400,
                        help="most changed registers and outputs before the comparison is taken as wrong")
    args = parser.parse_args()

    try:
        lef_pins, macros = read_lef_pins(args.lef)
        functions = read_liberty_functions(args.liberty)
        old = Netlist(args.old, lef_pins, macros, functions)
        new = Netlist(args.new, lef_pins, macros, functions)
        layout = Netlist(args.layout, lef_pins, macros, functions)
        write_edits(args, old, new, layout)
    except MappingError as error:
        print(f"cone_diff: cannot map: {error}", file=sys.stderr)
        sys.exit(1)


def layout_net(layout, key, pin):
    """The layout's net at an endpoint's pin."""
    kind, name = key
    if kind == "register":
        return layout.instances[layout.registers[name]][1].get(pin)
    if kind == "output":
        return name
    return layout.instances[name][1].get(pin)


def new_net(new, key, pin):
    kind, name = key
    if kind == "register":
        return new.instances[new.registers[name]][1][pin]
    if kind == "output":
        return name
    return new.instances[name][1][pin]


def write_edits(args, old, new, layout):
    old_points = old.endpoints()
    new_points = new.endpoints()

    # registers, gates, macros and outputs that appear, go or change in structure
    added = sorted(key for key in new_points if key not in old_points)
    removed = sorted(key for key in old_points if key not in new_points)
    structural = sorted(key for key in new_points if key in old_points and new_points[key] != old_points[key])
    for key in added + removed:
        if key[0] != "register":
            raise MappingError(f"{key[0]} {key[1]} is added or removed, which only registers may be")
    for kind, name in removed:
        if name not in layout.registers:
            raise MappingError(f"removed register {name} is not in the layout")
    for kind, name in added:
        if name in layout.registers:
            raise MappingError(f"added register {name} is already in the layout")
    for kind, name in structural:
        if kind == "register" and name not in layout.registers:
            raise MappingError(f"changed register {name} is not in the layout")
        if kind in ("gate", "macro") and name not in layout.instances:
            raise MappingError(f"changed {kind} {name} is not in the layout")
        if kind in ("register", "gate") and old_points[(kind, name)]["CLK"] != new_points[(kind, name)]["CLK"]:
            raise MappingError(f"{kind} {name} changes its clock")

    # registers that gain an asynchronous set and clear are replaced in the layout, and their
    # set and clear are connected like changed pins
    retyped = []
    for kind, name in structural:
        if kind != "register":
            continue
        new_master = new.instances[new.registers[name]][0]
        layout_master = layout.instances[layout.registers[name]][0]
        if is_async_register(layout_master) != is_async_register(new_master):
            if not is_async_register(new_master):
                raise MappingError(f"register {name} loses its asynchronous set and clear")
            retyped.append(name)

    # Synthesis restructures cones that the change does not touch, so a structural difference
    # counts only where the new cone's function differs from the layout's. The patterns find
    # most differences, and ABC proves the rest equal.
    changed_pins = {}
    candidates = []
    for key in structural:
        for pin, signature in new_points[key].items():
            if pin == "CLK" or old_points[key].get(pin) == signature:
                continue
            if key[0] == "register" and key[1] in retyped and pin in ASYNC_PINS:
                changed_pins.setdefault(key, []).append(pin)
                continue
            before = layout_net(layout, key, pin)
            after = new_net(new, key, pin)
            if before is None:
                raise MappingError(f"{key[0]} {key[1]} pin {pin} is open in the layout")
            if layout.value(before) != new.value(after):
                changed_pins.setdefault(key, []).append(pin)
            else:
                candidates.append((key, pin, before, after))
    with tempfile.TemporaryDirectory() as work:
        differing = equal_cones(layout, new, [(before, after) for _, _, before, after in candidates], work)
    for key, pin, before, after in candidates:
        if (before, after) in differing:
            changed_pins.setdefault(key, []).append(pin)
    changed = sorted(changed_pins)
    if len(changed) + len(added) > args.max_changed:
        raise MappingError(f"{len(changed)} changed and {len(added)} added cones, over {args.max_changed}; "
                           "the netlists differ beyond a local change")

    # edit script, taken again without any equal net that the proof refused
    banned = set()
    for _ in range(10):
        script, registers, lines = edit_lines(args, new, layout, added, removed, changed, changed_pins, banned,
                                              retyped)
        with tempfile.TemporaryDirectory() as work:
            refused = equal_cones(layout, new, [(net, kept) for kept, net in script.reused.items()], work)
        if not refused:
            break
        banned |= {net for net, _ in refused}
    else:
        raise MappingError("equal nets of the layout kept failing the proof")

    with open(args.edits, "w") as handle:
        for line in registers:
            handle.write(line + "\n")
        for constant in sorted(script.constants):
            handle.write(f"eco_constant {constant}\n")
        for net in script.nets:
            handle.write(f"eco_net {net}\n")
        for cell, master, pins in script.cells:
            connections = " ".join(f"{pin} {reference}" for pin, reference in pins)
            handle.write(f"eco_cell {cell} {master} {{{connections}}}\n")
        for line in lines:
            handle.write(line + "\n")

    with open(args.summary, "w") as handle:
        handle.write(f"old netlist\t{args.old}\n")
        handle.write(f"new netlist\t{args.new}\n")
        handle.write(f"layout netlist\t{args.layout}\n")
        handle.write(f"registers added\t{len(added)}\n")
        handle.write(f"registers removed\t{len(removed)}\n")
        handle.write(f"registers replaced\t{len(retyped)}\n")
        handle.write(f"cones differing in structure\t{len(structural)}\n")
        handle.write(f"cones differing in function\t{len(changed)}\n")
        handle.write(f"cones proved equal\t{len(candidates) - len(differing)}\n")
        handle.write(f"cones that only the proof found differing\t{len(differing)}\n")
        handle.write(f"cells copied\t{len(script.cells)}\n")
        handle.write(f"nets taken from the layout\t{len(script.reused)}\n")
        for kind, name in added:
            handle.write(f"added\t{kind}\t{new.registers[name]}\n")
        for kind, name in removed:
            handle.write(f"removed\t{kind}\t{layout.registers[name]}\n")
        for name in retyped:
            handle.write(f"replaced\tregister\t{layout.registers[name]}\t{new.instances[new.registers[name]][0]}\n")
        for kind, name in changed:
            handle.write(f"changed\t{kind}\t{name}\t{' '.join(changed_pins[(kind, name)])}\n")
        for cell, master, _ in script.cells:
            handle.write(f"copied\t{cell}\t{master}\n")
        for net, kept in sorted(script.reused.items()):
            handle.write(f"taken\t{net}\t{kept}\n")
    print(f"{len(added)} registers added, {len(removed)} removed, {len(retyped)} replaced, "
          f"{len(structural)} cones differ in structure "
          f"and {len(changed)} in function, {len(script.cells)} cells copied, "
          f"{len(script.reused)} nets taken from the layout")


def edit_lines(args, new, layout, added, removed, changed, changed_pins, banned, retyped):
    script = EditScript(new, layout, args.prefix, not args.no_reuse, banned)
    registers = []
    lines = []

    # registers replaced by a flop with an asynchronous set and clear, both tied off until connected
    for key in retyped:
        master = new.instances[new.registers[key]][0]
        registers.append(f"eco_retype_register {tcl_word(layout.registers[key])} {master}")

    # new registers and their cones
    for _, key in added:
        name = new.registers[key]
        master, pins = new.instances[name]
        clock = clock_reference(new.source(pins["CLK"]))
        registers.append(f"eco_add_register {tcl_word(name)} {scan_twin(master)} {clock}")
        lines.append(f"eco_reconnect {{register {tcl_word(name)}}} D {script.reference(pins['D'])}")

    # changed cones
    for kind, name in changed:
        for pin in changed_pins[(kind, name)]:
            if kind == "register" and name in retyped and pin in ASYNC_PINS \
                    and new.source(new_net(new, (kind, name), pin)) == ("constant", "1"):
                continue
            reference = script.reference(new_net(new, (kind, name), pin))
            if kind == "register":
                lines.append(f"eco_reconnect {{register {tcl_word(layout.registers[name])}}} {pin} {reference}")
            elif kind == "output":
                lines.append(f"eco_reconnect {{output {tcl_word(name)}}} {{}} {reference}")
            else:
                lines.append(f"eco_reconnect {{{kind} {tcl_word(name)}}} {tcl_word(pin)} {reference}")

    for _, key in removed:
        lines.append(f"eco_remove_register {tcl_word(layout.registers[key])}")
    return script, registers, lines


if __name__ == "__main__":
    main()

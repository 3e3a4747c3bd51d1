#!/usr/bin/env python3
# Changed endpoints of a functional ECO

import argparse
import fnmatch
import glob
import gzip
import os
import re
import subprocess
import sys
import time

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
ANONYMOUS = re.compile(r"^_\d+_$")
SIZE_AND_FLAVOUR = re.compile(r"x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$")
TIE_VALUES = {"TIEHI": 1, "TIELO": 0}
MACRO_CLOCK_PINS = {"rclk", "wclk"}
KINDS = ["register", "gate", "macro", "port"]
KIND_TITLES = {
    "register": "register data pins",
    "gate": "clock-gate enables",
    "macro": "register-file inputs",
    "port": "output ports",
}


class StopEco(Exception):
    pass


def say(message):
    print(f"endpoints: {message}", flush=True)


def family_of(master):
    return SIZE_AND_FLAVOUR.sub("", master)


# Read pin directions and bus widths from LEF

def read_lef_pins(paths):
    masters = {}
    master = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"pins": {}, "block": False})
                elif master is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    master["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for master in masters.values():
        widths = {}
        for name in master["pins"]:
            match = re.match(r"^(.+)\[(\d+)\]$", name)
            if match:
                widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
        master["widths"] = widths
    return masters


# Read output functions from Liberty

def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = None
            pin = None
            for line in liberty:
                match = re.match(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = functions.setdefault(match.group(1), {})
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"^\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell is not None and pin is not None:
                    cell[pin] = match.group(1)
    return functions


def evaluate_liberty(text, values, mask):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def both():
        value = single()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= single()
        return value

    def single():
        token = take()
        if token == "!":
            value = ~single() & mask
        elif token == "(":
            value = either()
            if take() != ")":
                raise StopEco(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            value = mask if token == "1" else 0
        elif token in values:
            value = values[token]
        else:
            raise StopEco(f"Liberty function {text!r} names an unknown pin {token}")
        while peek() == "'":
            take()
            value = ~value & mask
        return value

    result = either()
    if position[0] != len(tokens):
        raise StopEco(f"unparsed Liberty function {text!r}")
    return result


# Build a cell's function from its family, for the canonical form and for truth tables

def family_function(family, values, logic):
    match = re.match(r"^(AND|OR|NAND|NOR)(\d)$", family)
    if match:
        inputs = [values[pin] for pin in "ABCDE"[:int(match.group(2))]]
        if match.group(1) in ("AND", "NAND"):
            result = logic.both(inputs)
        else:
            result = logic.either(inputs)
        return logic.invert(result) if match.group(1) in ("NAND", "NOR") else result
    if family in ("XOR2", "XNOR2"):
        result = logic.exclusive([values["A"], values["B"]])
        return logic.invert(result) if family == "XNOR2" else result
    if family == "INV":
        return logic.invert(values["A"])
    if family == "BUF":
        return values["A"]
    if family in ("MAJ", "MAJI"):
        a, b, c = values["A"], values["B"], values["C"]
        result = logic.either([logic.both([a, b]), logic.both([a, c]), logic.both([b, c])])
        return logic.invert(result) if family == "MAJI" else result
    match = re.match(r"^(AOI|AO|OAI|OA)(\d+)$", family)
    if match:
        groups = []
        for index, size in enumerate(match.group(2)):
            letter = "ABCDEFG"[index]
            size = int(size)
            if size == 1 and letter in values:
                groups.append([values[letter]])
            else:
                groups.append([values[f"{letter}{number}"] for number in range(1, size + 1)])
        if match.group(1).startswith("AO"):
            result = logic.either([logic.both(group) for group in groups])
        else:
            result = logic.both([logic.either(group) for group in groups])
        return logic.invert(result) if match.group(1).endswith("I") else result
    return None


class TruthTables:
    def __init__(self, mask):
        self.mask = mask

    def both(self, inputs):
        result = self.mask
        for value in inputs:
            result &= value
        return result

    def either(self, inputs):
        result = 0
        for value in inputs:
            result |= value
        return result

    def exclusive(self, inputs):
        result = 0
        for value in inputs:
            result ^= value
        return result

    def invert(self, value):
        return ~value & self.mask


# Hold the canonical form as n-ary AND and XOR nodes with inverted edges, in
# one table for both netlists, so that equal literals mean equal structure

class Canon:
    def __init__(self):
        self.table = {}
        self.nodes = [("constant",)]

    def node(self, key):
        if key not in self.table:
            self.table[key] = len(self.nodes)
            self.nodes.append(key)
        return self.table[key]

    def leaf(self, name):
        return 2 * self.node(("leaf", name))

    def constant(self, value):
        return 1 if value else 0

    def invert(self, literal):
        return literal ^ 1

    def both(self, inputs):
        members = set()
        for literal in inputs:
            if literal == 0:
                return 0
            if literal == 1:
                continue
            key = self.nodes[literal >> 1]
            if not literal & 1 and key[0] == "and":
                members |= key[1]
            else:
                members.add(literal)
        if any(literal ^ 1 in members for literal in members):
            return 0
        if not members:
            return 1
        if len(members) == 1:
            return next(iter(members))
        return 2 * self.node(("and", frozenset(members)))

    def either(self, inputs):
        return self.both([literal ^ 1 for literal in inputs]) ^ 1

    def exclusive(self, inputs):
        parity = 0
        members = set()
        for literal in inputs:
            if literal < 2:
                parity ^= literal
                continue
            parity ^= literal & 1
            key = self.nodes[literal >> 1]
            if key[0] == "xor":
                members ^= key[1]
            else:
                members ^= {literal >> 1}
        if not members:
            return parity
        if len(members) == 1:
            return 2 * next(iter(members)) ^ parity
        return 2 * self.node(("xor", frozenset(members))) ^ parity

    def cell(self, master, pin, values):
        family = family_of(master)
        result = family_function(family, values, self)
        if result is None:
            result = 2 * self.node(("cell", family, pin, tuple(sorted(values.items()))))
        return result


def check_functions(masters_used, liberty):
    # Prove each family function against Liberty on every input combination
    checked = 0
    for master in sorted(masters_used):
        family = family_of(master)
        pins = liberty.get(master)
        if pins is None:
            raise StopEco(f"{master} is not in the Liberty files")
        inputs = sorted({name for text in pins.values() for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)})
        size = 1 << len(inputs)
        mask = (1 << size) - 1
        values = {}
        for index, name in enumerate(inputs):
            pattern = 0
            for row in range(size):
                if row >> index & 1:
                    pattern |= 1 << row
            values[name] = pattern
        for pin, text in pins.items():
            expected = evaluate_liberty(text, values, mask)
            try:
                got = family_function(family, values, TruthTables(mask))
            except KeyError as missing:
                raise StopEco(f"{master} has no pin {missing} that its family {family} takes")
            if got is None:
                continue
            if got != expected:
                raise StopEco(f"{master}/{pin}: the family function of {family} differs from Liberty's {text!r}")
            checked += 1
    return checked


# A flat netlist as Yosys writes it

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;:.=])")


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while True:
        while position < length and text[position].isspace():
            position += 1
        if position >= length:
            break
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise StopEco(f"{path}: unparsed text at line {line}: {text[position:position + 40]!r}")
        token = match.group(1)
        if token.startswith("\\"):
            token = ("id", token[1:])
        elif re.match(r"^[A-Za-z_]", token):
            token = ("id", token)
        elif token[0].isdigit():
            token = ("number", token)
        else:
            token = ("sym", token)
        tokens.append(token)
        position = match.end()
    return tokens


def constant_bits(text):
    match = re.match(r"^(\d+)'[sS]?([bBhHdDoO])(.+)$", text)
    if not match:
        return list(format(int(text), "032b"))
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base in ("h", "o"):
        step = 4 if base == "h" else 3
        bits = "".join(d * step if d in "xz" else format(int(d, 16), f"0{step}b") for d in digits)
    else:
        bits = format(int(digits), "b")
    return list(bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:])


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.alias = {}
        self.names = {}
        with open(path) as source:
            self.tokens = tokenize(source.read(), path)
        self.position = 0
        self.parse()
        del self.tokens
        self.connect()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def fail(self, message):
        context = " ".join(token[1] for token in self.tokens[self.position:self.position + 8])
        raise StopEco(f"{self.path}: {message} at '{context}'")

    def take(self, kind):
        token = self.peek()
        if token[0] != kind:
            self.fail(f"expected {kind}")
        self.position += 1
        return token[1]

    def expect(self, symbol):
        if self.peek() != ("sym", symbol):
            self.fail(f"expected '{symbol}'")
        self.position += 1

    def parse(self):
        if self.peek() != ("id", "module"):
            self.fail("expected module")
        self.position += 1
        self.top = self.take("id")
        self.expect("(")
        while self.peek() != ("sym", ")"):
            self.position += 1
        self.expect(")")
        self.expect(";")
        while self.peek() != ("id", "endmodule"):
            if self.peek()[0] == "end":
                self.fail("no endmodule")
            self.statement()
        self.position += 1
        if self.position != len(self.tokens):
            self.fail("more than one module; the netlist must be flat")

    def statement(self):
        keyword = self.take("id")
        if keyword in ("input", "output", "inout", "wire", "reg"):
            if keyword == "inout":
                self.fail("inout ports are not handled")
            if self.peek() == ("id", "signed"):
                self.position += 1
            bounds = None
            if self.peek() == ("sym", "["):
                self.position += 1
                msb = int(self.take("number"))
                self.expect(":")
                lsb = int(self.take("number"))
                self.expect("]")
                bounds = (msb, lsb)
            while True:
                name = self.take("id")
                self.ranges[name] = bounds
                if keyword == "input":
                    self.inputs.append(name)
                elif keyword == "output":
                    self.outputs.append(name)
                if self.peek() != ("sym", ","):
                    break
                self.position += 1
            self.expect(";")
        elif keyword == "assign":
            left = self.expression()
            self.expect("=")
            right = self.expression()
            self.expect(";")
            if len(left) != len(right):
                self.fail("assign of unequal widths")
            for target, source in zip(left, right):
                self.alias[target] = source
        else:
            master = keyword
            name = self.take("id")
            if master not in self.masters:
                self.fail(f"cell {name} of unknown master {master}")
            self.expect("(")
            pins = {}
            while self.peek() != ("sym", ")"):
                self.expect(".")
                pin = self.take("id")
                self.expect("(")
                pins[pin] = self.expression() if self.peek() != ("sym", ")") else []
                self.expect(")")
                if self.peek() == ("sym", ","):
                    self.position += 1
            self.expect(")")
            self.expect(";")
            self.add_cell(name, master, pins)

    def expression(self):
        token = self.peek()
        if token == ("sym", "{"):
            self.position += 1
            bits = self.expression()
            while self.peek() == ("sym", ","):
                self.position += 1
                bits += self.expression()
            self.expect("}")
            return bits
        if token[0] == "number":
            self.position += 1
            return ["constant:" + bit for bit in constant_bits(token[1])]
        name = self.take("id")
        if name not in self.ranges:
            self.fail(f"undeclared net {name}")
        if self.peek() == ("sym", "["):
            self.position += 1
            high = int(self.take("number"))
            low = high
            if self.peek() == ("sym", ":"):
                self.position += 1
                low = int(self.take("number"))
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return self.bits_of(name)

    def bits_of(self, name):
        bounds = self.ranges[name]
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def add_cell(self, name, master_name, pins):
        if name in self.cells:
            self.fail(f"cell {name} twice")
        master = self.masters[master_name]
        connections = {}
        for pin, bits in pins.items():
            width = master["widths"].get(pin)
            if width is None:
                if pin not in master["pins"]:
                    self.fail(f"{master_name} has no pin {pin}")
                if len(bits) != 1:
                    self.fail(f"{name}.{pin} takes {len(bits)} bits")
                connections[pin] = bits[0]
            else:
                if len(bits) != width:
                    self.fail(f"{name}.{pin} takes {len(bits)} bits, not {width}")
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{width - 1 - index}]"] = bit
        self.cells[name] = {"master": master_name, "pins": connections}

    def resolve(self, bit):
        steps = 0
        while bit in self.alias:
            bit = self.alias[bit]
            steps += 1
            if steps > 1000:
                raise StopEco(f"{self.path}: assign loop at {bit}")
        return bit

    def connect(self):
        self.input_bits = [bit for name in self.inputs for bit in self.bits_of(name)]
        self.port_bits = [bit for name in self.outputs for bit in self.bits_of(name)]
        self.driver = {}
        for bit in self.input_bits:
            self.driver[self.resolve(bit)] = ("port", bit)
        for name, cell in self.cells.items():
            directions = self.masters[cell["master"]]["pins"]
            for pin, bit in cell["pins"].items():
                net = self.resolve(bit)
                cell["pins"][pin] = net
                if directions[pin] == "output":
                    if net.startswith("constant:"):
                        raise StopEco(f"{self.path}: {name}.{pin} drives a constant")
                    if net in self.driver:
                        raise StopEco(f"{self.path}: {net} has two drivers, {name}.{pin} and {self.driver[net]}")
                    self.driver[net] = ("cell", name, pin)
        for bit in self.port_bits:
            self.names.setdefault(self.resolve(bit), bit)
        for name in self.ranges:
            for bit in self.bits_of(name):
                self.names.setdefault(self.resolve(bit), bit)
        self.kinds = {name: self.kind_of(cell["master"]) for name, cell in self.cells.items()}

    def kind_of(self, master):
        if self.masters[master]["block"]:
            return "macro"
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "gate"
        if master[:5] in TIE_VALUES:
            return "tie"
        return "logic"

    def inputs_of(self, name):
        directions = self.masters[self.cells[name]["master"]]["pins"]
        return sorted((pin, net) for pin, net in self.cells[name]["pins"].items() if directions[pin] != "output")

    def endpoints(self):
        ends = {}
        clocks = {}
        for name, kind in self.kinds.items():
            if kind not in ("register", "gate", "macro"):
                continue
            for pin, net in self.inputs_of(name):
                is_clock = pin in MACRO_CLOCK_PINS if kind == "macro" else pin == "CLK"
                (clocks if is_clock else ends)[(kind, self.identity(name), pin)] = net
        for bit in self.port_bits:
            ends[("port", bit, "")] = self.resolve(bit)
        return ends, clocks

    # Stop at registers, register files, clock gates, ports and constants

    def leaf(self, net):
        if net.startswith("constant:"):
            return "constant:" + net[9:]
        driver = self.driver.get(net)
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return "port:" + driver[1]
        _, name, pin = driver
        kind = self.kinds[name]
        if kind == "tie":
            return f"constant:{TIE_VALUES[self.cells[name]['master'][:5]]}"
        if kind in ("register", "gate", "macro"):
            return f"{kind}:{self.identity(name)}/{pin}"
        return None

    def identity(self, name):
        return self.register_ids.get(name, name)

    def identify_registers(self):
        # Name an unnamed register after the named one whose D net it shares.
        # Synthesis numbers the others afresh, so they can't be matched and
        # stop the comparison as new and removed registers.
        self.register_ids = {}
        named_by_data = {}
        for name, kind in self.kinds.items():
            if kind == "register" and not ANONYMOUS.match(name):
                data = self.cells[name]["pins"].get("D")
                named_by_data.setdefault(data, []).append(name)
        taken = set()
        for name, kind in sorted(self.kinds.items()):
            if kind != "register" or not ANONYMOUS.match(name):
                continue
            data = self.cells[name]["pins"].get("D")
            if data in named_by_data:
                identity = "copy_of:" + sorted(named_by_data[data])[0]
            else:
                identity = "unnamed:" + name
            if identity in taken:
                raise StopEco(f"{self.path}: two unnamed registers go by {identity} and can't be told apart")
            taken.add(identity)
            self.register_ids[name] = identity
        self.by_identity = {self.identity(name): name for name, kind in self.kinds.items() if kind == "register"}

    def literal(self, net, canon, memo):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in memo:
                pending.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf in ("constant:0", "constant:1"):
                    memo[current] = canon.constant(leaf == "constant:1")
                else:
                    memo[current] = canon.leaf(leaf)
                pending.pop()
                continue
            _, name, pin = self.driver[current]
            inputs = self.inputs_of(name)
            missing = [source for _, source in inputs if source not in memo]
            if missing:
                if len(pending) > 200000:
                    raise StopEco(f"{self.path}: combinational loop through {name}")
                pending += missing
                continue
            memo[current] = canon.cell(self.cells[name]["master"], pin, {p: memo[s] for p, s in inputs})
            pending.pop()
        return memo[net]

    def cone(self, nets):
        # Collect the cones' cells, each after every cell that it drives
        members = set()
        seen = set()
        leaves = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                leaves.add(net)
                continue
            name = self.driver[net][1]
            members.add(name)
            pending += [source for _, source in self.inputs_of(name)]
        cells = sorted(members)
        loads = {name: set() for name in cells}
        for name in cells:
            for _, source in self.inputs_of(name):
                driver = self.driver.get(source)
                if driver and driver[0] == "cell" and driver[1] in members:
                    loads[driver[1]].add(name)
        order = []
        done = set()
        remaining = sorted(cells)
        while remaining:
            ready = [name for name in remaining if loads[name] <= done]
            if not ready:
                raise StopEco(f"{self.path}: the cones hold a loop")
            order += ready
            done |= set(ready)
            remaining = [name for name in remaining if name not in done]
        return order, leaves


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if text == "" or re.search(r"[\s{}\[\]$\\\";]", text):
        return "{" + text + "}"
    return text


def verilog_name(text):
    return "\\" + text + " "


# Prove equal function where only the form differs

def write_cone_module(module, netlist, ends, leaf_ports, prefix):
    order, leaves = netlist.cone([net for _, net in ends])
    nets = {}

    def net_name(net):
        leaf = netlist.leaf(net)
        if leaf == "constant:0" or leaf == "constant:1":
            return "1'b" + leaf[-1]
        if leaf is not None:
            if leaf not in leaf_ports:
                leaf_ports[leaf] = f"leaf_{len(leaf_ports)}"
            return leaf_ports[leaf]
        if net not in nets:
            nets[net] = f"{prefix}_net_{len(nets)}"
        return nets[net]

    body = []
    for index, name in enumerate(order):
        cell = netlist.cells[name]
        connections = ", ".join(f".{verilog_name(pin)}({net_name(net)})" for pin, net in sorted(cell["pins"].items()))
        body.append(f"  {cell['master']} {prefix}_cell_{index} ({connections});")
    # Drive each output from its own copy of its root cell. equiv_simple
    # takes every matched output as proven where another cone reads it, so
    # an output that shared its net with such a cone was passed on the
    # strength of an unproven one.
    outputs = []
    for index, (label, net) in enumerate(ends):
        outputs.append(f"end_{index}")
        driver = netlist.driver.get(net)
        if netlist.leaf(net) is not None:
            body.append(f"  assign end_{index} = {net_name(net)};")
            continue
        name, root_pin = driver[1:]
        cell = netlist.cells[name]
        connections = [f".{verilog_name(root_pin)}(end_{index})"]
        connections += [f".{verilog_name(pin)}({net_name(source)})" for pin, source in netlist.inputs_of(name)]
        body.append(f"  {cell['master']} {prefix}_root_{index} ({', '.join(connections)});")
    return module, outputs, list(nets.values()), body


def prove_equal(differing, base, new, liberty_paths, folder, timeout):
    os.makedirs(folder, exist_ok=True)
    leaf_ports = {}
    base_ends = [(key, net) for key, net, _ in differing]
    new_ends = [(key, net) for key, _, net in differing]
    modules = []
    for module, netlist, ends, prefix in (("base", base, base_ends, "base"), ("new", new, new_ends, "new")):
        modules.append(write_cone_module(module, netlist, ends, leaf_ports, prefix))
    for module, outputs, wires, body in modules:
        ports = [f"input {name}" for name in leaf_ports.values()] + [f"output {name}" for name in outputs]
        with open(os.path.join(folder, f"{module}.v"), "w") as out:
            out.write(f"// Generated by eco/find_changed_endpoints.py\nmodule {module} (\n  ")
            out.write(",\n  ".join(ports))
            out.write("\n);\n")
            for wire in wires:
                out.write(f"  wire {wire};\n")
            out.write("\n".join(body) + "\nendmodule\n")
    script = os.path.join(folder, "prove.ys")
    status = os.path.join(folder, "status.txt")
    with open(script, "w") as out:
        out.write("# Generated by eco/find_changed_endpoints.py\n")
        for path in liberty_paths:
            out.write(f"read_liberty -overwrite {path}\n")
        out.write("read_verilog base.v new.v\nflatten\nopt_clean\nequiv_make base new equiv\n"
                  "hierarchy -top equiv\nequiv_simple\ntee -o status.txt equiv_status\n")
    if os.path.exists(status):
        os.remove(status)
    try:
        subprocess.run(["yosys", "-q", "-l", "prove.log", "-s", "prove.ys"], cwd=folder, check=True,
                       timeout=timeout, stdout=subprocess.DEVNULL)
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired, OSError) as error:
        raise StopEco(f"the proof in {folder} did not finish: {error}")
    with open(status) as report:
        text = report.read()
    found = re.search(r"Found (\d+) \$equiv cells", text)
    if not found or int(found.group(1)) != len(differing):
        raise StopEco(f"the proof in {folder} compared {found.group(1) if found else 'no'} points, not {len(differing)}")
    unproven = set(int(index) for index in re.findall(r"Unproven \$equiv .*?: \\end_(\d+)_gold", text))
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not summary or int(summary.group(2)) != len(unproven):
        raise StopEco(f"the proof in {folder} gave no readable result")
    refuted = confirm_by_sat(set(range(len(differing))) - unproven, liberty_paths, folder, timeout)
    if refuted:
        say(f"{len(refuted)} endpoints that equiv_simple passed differ in the whole-miter SAT proof")
    return unproven | refuted


# Check the endpoints that equiv_simple passed with one SAT proof over the
# whole miter. equiv_simple passed u_response_merger.ndr_read_pointer[2] to [7]
# of the NDR packing patch, whose next states differ (sign-off's equiv check
# found them), so its passes are not taken alone. Each counterexample names
# the endpoints that differ in it; they are taken out and the proof repeated
# until it holds.
def confirm_by_sat(indices, liberty_paths, folder, timeout):
    remaining = sorted(indices)
    refuted = set()
    for attempt in range(1, 101):
        if not remaining:
            return refuted
        script = os.path.join(folder, "confirm.ys")
        log = os.path.join(folder, "confirm.log")
        proofs = " ".join(f"-prove \\gold_end_{index} \\gate_end_{index}" for index in remaining)
        with open(script, "w") as out:
            out.write("# Generated by eco/find_changed_endpoints.py\n")
            for path in liberty_paths:
                out.write(f"read_liberty -overwrite {path}\n")
            out.write("read_verilog base.v new.v\nflatten\nopt_clean\n"
                      "miter -equiv -flatten -make_outputs base new miter\nhierarchy -top miter\nopt_clean\n"
                      f"sat {proofs} -show-outputs\n")
        try:
            subprocess.run(["yosys", "-q", "-l", "confirm.log", "-s", "confirm.ys"], cwd=folder, check=True,
                           timeout=timeout, stdout=subprocess.DEVNULL)
        except (subprocess.CalledProcessError, subprocess.TimeoutExpired, OSError) as error:
            raise StopEco(f"the SAT proof in {folder} did not finish: {error}")
        with open(log) as report:
            text = report.read()
        if "SAT proof finished - no model found: SUCCESS!" in text:
            say(f"SAT proof over the whole miter holds for {len(remaining)} endpoints (attempt {attempt})")
            return refuted
        if "SAT proof finished - model found: FAIL!" not in text:
            raise StopEco(f"the SAT proof in {folder} gave no readable result")
        values = {}
        for side, index, value in re.findall(r"^\s+\\(gold|gate)_end_(\d+)\s+(\S+)", text, flags=re.M):
            values[(side, int(index))] = value
        differ = {index for index in remaining
                  if (("gold", index) not in values or ("gate", index) not in values
                      or values[("gold", index)] != values[("gate", index)])}
        if not differ or any(("gold", index) not in values for index in differ):
            raise StopEco(f"the SAT counterexample in {folder} names no differing endpoint")
        refuted |= differ
        remaining = [index for index in remaining if index not in differ]
    raise StopEco(f"the SAT proof in {folder} did not settle in 100 attempts")


# Write the new netlist's cones of the changed endpoints for the stage

def write_cones(path, new, base, changed, prefix, sources):
    order, leaves = new.cone([net for _, net in changed])
    used = set()

    def fresh(text):
        stem = prefix + re.sub(r"[^A-Za-z0-9_.]", "_", text).strip("_")
        candidate = stem
        index = 1
        while candidate in used:
            candidate = f"{stem}_{index}"
            index += 1
        used.add(candidate)
        return candidate

    lines = [f"# Cones of the changed endpoints, generated by eco/find_changed_endpoints.py from {sources}",
             "# net REF new NAME | register INSTANCE PIN | macro INSTANCE PIN | gate INSTANCE PIN | port NAME | constant VALUE",
             "# cell NAME MASTER PIN REF ..., each after the cells that it drives",
             "# endpoint KIND NAME PIN REF"]
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        name = new.names.get(net, net)
        references[net] = name
        leaf = new.leaf(net)
        if leaf is None:
            lines.append(f"net {tcl_word(name)} new {tcl_word(fresh(name))}")
        elif leaf.startswith("constant:"):
            lines.append(f"net {tcl_word(name)} constant {leaf[9:]}")
        elif leaf.startswith("port:"):
            lines.append(f"net {tcl_word(name)} port {tcl_word(leaf[5:])}")
        elif leaf == "undriven":
            raise StopEco(f"{net} in a changed cone has no driver")
        else:
            kind = leaf.split(":")[0]
            cell, pin = new.driver[net][1:]
            if kind == "register":
                cell = base.by_identity.get(new.identity(cell), cell)
            lines.append(f"net {tcl_word(name)} {kind} {tcl_word(db_name(cell))} {tcl_word(pin)}")
        return name

    for name in order:
        cell = new.cells[name]
        words = ["cell", tcl_word(fresh(name)), cell["master"]]
        for pin, net in sorted(cell["pins"].items()):
            words += [tcl_word(pin), tcl_word(reference(net))]
        lines.append(" ".join(words))
    for (kind, name, pin), net in sorted(changed):
        if kind == "register":
            target = db_name(base.by_identity.get(name, name))
        elif kind == "port":
            target = name
        else:
            target = db_name(name)
        lines.append(f"endpoint {kind} {tcl_word(target)} {tcl_word(pin or '-')} {tcl_word(reference(net))}")
    with open(path + ".tmp", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(path + ".tmp", path)
    return len(order), len(leaves)


def expand(paths, pattern):
    found = []
    for path in paths:
        found += sorted(glob.glob(os.path.join(path, pattern))) if os.path.isdir(path) else [path]
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare two flat netlists endpoint by endpoint")
    parser.add_argument("--base", required=True, help="synthesized netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or folders")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells' functions")
    parser.add_argument("--out", required=True, help="folder for endpoints.txt, cones.txt and the proof")
    parser.add_argument("--prefix", default="eco1_", help="prefix of the new instances and nets")
    parser.add_argument("--no-proof", action="store_true", help="take every endpoint whose form differs as changed")
    parser.add_argument("--new-registers", nargs="*", default=[],
                        help="names (fnmatch patterns) of registers that the patched RTL adds")
    parser.add_argument("--proof-timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "endpoints.txt")
    cones_path = os.path.join(args.out, "cones.txt")
    for stale in (report_path, cones_path):
        if os.path.exists(stale):
            os.remove(stale)
    start = time.time()
    try:
        # Read the cells and both netlists
        masters = read_lef_pins(expand(args.lef, "*.lef"))
        liberty = read_liberty_functions(expand(args.liberty, "*.lib*"))
        say(f"{len(masters)} LEF masters, {len(liberty)} Liberty cells")
        netlists = {}
        for role, path in (("base", args.base), ("new", args.new)):
            netlist = Netlist(path, masters)
            netlist.identify_registers()
            netlists[role] = netlist
            registers = [name for name, kind in netlist.kinds.items() if kind == "register"]
            say(f"{role} {path}: {len(netlist.cells)} cells, {len(registers)} registers "
                f"({sum(1 for name in registers if ANONYMOUS.match(name))} unnamed)")
        base = netlists["base"]
        new = netlists["new"]

        # Check the family functions against Liberty
        used = {cell["master"] for netlist in (base, new) for name, cell in netlist.cells.items()
                if netlist.kinds[name] == "logic"}
        say(f"{check_functions(used, liberty)} output functions of {len(used)} masters agree with Liberty")

        # Stop on new or removed registers, clock gates, register files and
        # ports, other than the registers that the patch is known to add
        problems = []
        added = set()
        for kind in ("register", "gate", "macro"):
            before = {base.identity(n) for n, k in base.kinds.items() if k == kind}
            after = {new.identity(n) for n, k in new.kinds.items() if k == kind}
            if kind == "register":
                added = {name for name in after - before
                         if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.new_registers)}
                unmatched = [pattern for pattern in args.new_registers
                             if not any(fnmatch.fnmatchcase(name, pattern) for name in added)]
                problems += [f"no new register matches {pattern}" for pattern in unmatched]
                after -= added
            problems += [f"new {kind} {name}" for name in sorted(after - before)]
            problems += [f"removed {kind} {name}" for name in sorted(before - after)]
        for label, before, after in (("input", base.input_bits, new.input_bits), ("output", base.port_bits, new.port_bits)):
            problems += [f"new {label} {bit}" for bit in sorted(set(after) - set(before))]
            problems += [f"removed {label} {bit}" for bit in sorted(set(before) - set(after))]
        if problems:
            raise StopEco(f"{len(problems)} registers, clock gates, register files or ports are new or removed, "
                          "which this ECO does not handle: " + "; ".join(problems[:20]))

        # Compare each endpoint's canonical form
        canon = Canon()
        base_memo = {}
        new_memo = {}
        base_ends, base_clocks = base.endpoints()
        new_ends, new_clocks = new.endpoints()
        added_ends = {key: net for key, net in new_ends.items() if key[1] in added}
        new_ends = {key: net for key, net in new_ends.items() if key[1] not in added}
        new_clocks = {key: net for key, net in new_clocks.items() if key[1] not in added}
        say(f"{len(added)} new registers with {len(added_ends)} data pins: {' '.join(sorted(added))}")
        if set(base_ends) != set(new_ends):
            odd = sorted(set(base_ends) ^ set(new_ends))
            raise StopEco(f"{len(odd)} endpoint pins are in one netlist only, first {odd[0]}")
        clock_changes = [f"{name}/{pin}" for (kind, name, pin), net in sorted(new_clocks.items())
                         if base.literal(base_clocks[(kind, name, pin)], canon, base_memo)
                         != new.literal(net, canon, new_memo)]
        if clock_changes:
            raise StopEco(f"{len(clock_changes)} clock pins take another clock, which this ECO does not handle: "
                          + ", ".join(clock_changes[:20]))
        differing = []
        for key in sorted(new_ends):
            if base.literal(base_ends[key], canon, base_memo) != new.literal(new_ends[key], canon, new_memo):
                differing.append((key, base_ends[key], new_ends[key]))
        say(f"{len(new_ends)} endpoints compared, {len(differing)} differ in form "
            f"({len(canon.nodes)} canonical nodes, {time.time() - start:.1f} s)")

        # Prove equal function where only the form differs
        proved = []
        changed = differing
        if differing and not args.no_proof:
            unproven = prove_equal(differing, base, new, expand(args.liberty, "*.lib*"),
                                   os.path.join(args.out, "proof"), args.proof_timeout)
            changed = [entry for index, entry in enumerate(differing) if index in unproven]
            proved = [entry for index, entry in enumerate(differing) if index not in unproven]
            say(f"{len(proved)} of them proved equal by Yosys, {len(changed)} changed ({time.time() - start:.1f} s)")

        # Write the list with its counts, and the cones
        counts = {kind: [0, 0, 0] for kind in KINDS}
        for key in new_ends:
            counts[key[0]][2] += 1
        counts["register"][0] += len(added_ends)
        counts["register"][2] += len(added_ends)
        for key, _, _ in proved:
            counts[key[0]][1] += 1
        for key, _, _ in changed:
            counts[key[0]][0] += 1
        new_names = {new.identity(name): name for name, kind in new.kinds.items() if kind == "register"}
        changed_pins = []
        for (kind, name, pin), _, net in changed:
            changed_pins.append(((kind, name, pin), net))
        for (kind, name, pin), net in sorted(added_ends.items()):
            changed_pins.append(((kind, name, pin), net))
        lines = ["# Changed endpoints, generated by eco/find_changed_endpoints.py",
                 f"# base {args.base}", f"# new {args.new}",
                 "# count KIND CHANGED PROVED_EQUAL COMPARED"]
        for kind in KINDS:
            lines.append(f"count {kind} {' '.join(str(value) for value in counts[kind])}")
        lines.append(f"count total {len(changed) + len(added_ends)} {len(proved)} {len(new_ends) + len(added_ends)}")
        for (kind, name, pin), _, _ in changed:
            shown = name if kind == "port" else new_names.get(name, name) + "/" + pin
            lines.append(f"changed {kind} {tcl_word(shown)}")
        for (kind, name, pin), _ in sorted(added_ends.items()):
            lines.append(f"added {kind} {tcl_word(new_names.get(name, name) + '/' + pin)}")
        for (kind, name, pin), _, _ in proved:
            shown = name if kind == "port" else new_names.get(name, name) + "/" + pin
            lines.append(f"proved {kind} {tcl_word(shown)}")
        cells, leaves = write_cones(cones_path, new, base, changed_pins, args.prefix, f"{args.base} and {args.new}")
        lines.append(f"cones {cells} cells {leaves} leaf nets")
        with open(report_path + ".tmp", "w") as out:
            out.write("\n".join(lines) + "\n")
        os.replace(report_path + ".tmp", report_path)
        for kind in KINDS:
            say(f"{KIND_TITLES[kind]}: {counts[kind][0]} changed, {counts[kind][1]} proved equal, of {counts[kind][2]}")
        say(f"cones of the changed endpoints: {cells} cells, {leaves} leaf nets, in {cones_path}")
        say(f"wrote {report_path} in {time.time() - start:.1f} s")
    except (StopEco, OSError) as stop:
        say(f"STOP {stop}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Functional ECO patch from a routed netlist and the patched RTL
"""Find where a functional change after freeze meets a routed netlist, and check a patch.

Every register output, macro output and input port gets the same random values in three
netlists: the routed (or synthesized) cells, the frozen RTL and the patched RTL, the two
RTLs as generic gates with their named wires. A net of the cells whose values equal an RTL
wire's, or their complement, stands for that wire. The patch re-drives the nets that stand
for a changed wire with that wire's new function, built from nets that stand for unchanged
wires, and is accepted only when every register input, macro input, clock gate enable and
output port of the patched cells equals the patched RTL on every pattern.
"""

import argparse
import collections
import gzip
import hashlib
import json
import re
import sys

import numpy as np

WORDS = 16
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def progress(text):
    print(f"eco_cone: {text}", flush=True)


# Liberty

def read_liberty(paths, wanted):
    """Output pin functions and input pins of the cells in wanted."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = block_after(text, match.end() - 1)
            pins = {}
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating" in body
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block_after(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def block_after(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty block")


def compile_function(function, inputs):
    """A Liberty function as Python over uint64 words."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: f"v['{m.group(1)}']", expression)
    expression = expression.replace("v['1']", "ONES").replace("v['0']", "ZERO")
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "ONES", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "ZERO", expression)
    code = compile(expression.strip(), function, "eval")
    return lambda v: eval(code, {"ONES": ONES, "ZERO": np.uint64(0)}, {"v": v})


# Netlists of cells

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_cell_netlist(path):
    """Cells, ports and assigns of a flat structural Verilog netlist."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
    module = module[module.index(";") + 1:]
    widths = {}
    ports = {"input": [], "output": []}
    cells = []
    assigns = []
    for statement in split_statements(module):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            low, high, names = 0, 0, []
            rest = tokens[1:]
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                rest = rest[5:]
            names = [clean(t) for t in rest if t not in (",",)]
            for name in names:
                widths[name] = (min(low, high), max(low, high))
                if head in ports:
                    ports[head].append(name)
        elif head == "assign":
            left, right = statement.split("=", 1)
            assigns.append((expand(left.replace("assign", "", 1).strip(), widths),
                            expand(right.strip(), widths)))
        elif len(tokens) > 2 and tokens[0] not in ("module", "endmodule"):
            master, name = tokens[0], clean(tokens[1])
            pins = {}
            for pin in re.finditer(r"\.\s*([A-Za-z0-9_]+)\s*\(([^()]*)\)", statement):
                bits = expand(pin.group(2).strip(), widths)
                if bits:
                    pins[pin.group(1)] = bits
            cells.append((master, name, pins))
    return {"widths": widths, "ports": ports, "cells": cells, "assigns": assigns}


def split_statements(text):
    statements, current, depth = [], [], 0
    for token in re.split(r"(;|\(|\))", text):
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if token == ";" and depth == 0:
            statements.append("".join(current))
            current = []
        else:
            current.append(token)
    return statements


def expand(expression, widths):
    """Bit names of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = split_top(expression[1:-1])
        bits = []
        for part in parts:
            bits.extend(expand(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
    if constant:
        digits = constant.group(2).replace("_", "")
        digits = digits.rjust(int(constant.group(1)), "0")
        return ["1'b" + d.lower() for d in digits]
    constant = re.fullmatch(r"(\d+)'[hH]([0-9a-fA-F_]+)", expression)
    if constant:
        value = int(constant.group(2).replace("_", ""), 16)
        size = int(constant.group(1))
        return ["1'b" + str((value >> i) & 1) for i in reversed(range(size))]
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[\s*(\d+)\s*(:\s*(\d+)\s*)?\])?", expression)
    if not match:
        raise ValueError(f"cannot read connection {expression!r}")
    name = clean(match.group(1))
    if match.group(2):
        high = int(match.group(3))
        low = int(match.group(5)) if match.group(5) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    if name in widths and widths[name] != (0, 0):
        low, high = widths[name]
        return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
    if name in widths:
        return [name] if widths[name] == (0, 0) and not is_bus(name, widths) else [f"{name}[0]"]
    return [name]


def is_bus(name, widths):
    return False


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


# Register names

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_source(instance):
    """The RTL bit of a register cell, by the synthesis naming."""
    return SUFFIX.sub("", instance)


# Simulation of cells

class CellDesign:
    def __init__(self, netlist, liberty, macros):
        self.netlist = netlist
        self.liberty = liberty
        self.macros = macros
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.gates = []
        self.registers = {}
        self.sinks = {}
        self.inputs = []
        self.compile()

    def compile(self):
        for port in self.netlist["ports"]["input"]:
            for bit in expand(port, self.netlist["widths"]):
                self.drivers[bit] = ("port", bit)
                self.inputs.append(("port", bit, bit))
        for left, right in self.netlist["assigns"]:
            for out, source in zip(left, right):
                self.gates.append(("assign", out, [source], None))
                self.drivers[out] = ("assign", out)
                self.loads[source].append(("assign", out))
        for master, name, pins in self.netlist["cells"]:
            if master in self.macros:
                for pin, bits in pins.items():
                    direction = self.macros[master].get(pin, "input")
                    for index, bit in enumerate(reversed(bits)):
                        key = f"{name}/{pin}[{index}]" if len(bits) > 1 else f"{name}/{pin}"
                        if direction == "output":
                            self.drivers[bit] = ("macro", key)
                            self.inputs.append(("macro", key, bit))
                        else:
                            self.sinks[f"macro {key}"] = bit
                            self.loads[bit].append((name, pin))
                continue
            info = self.liberty.get(master)
            if info is None:
                raise SystemExit(f"eco_cone: no Liberty cell {master} for {name}")
            outputs = {p: f for p, (d, f) in info["pins"].items() if d == "output"}
            if not outputs:
                continue
            for pin, bits in pins.items():
                if pin not in outputs:
                    self.loads[bits[0]].append((name, pin))
            if info["sequential"]:
                if master.startswith("ICG"):
                    self.sinks[f"gate {name}"] = pins["ENA"][0]
                    continue
                source = register_source(name)
                data = pins.get("D")
                if data:
                    self.sinks[f"register {source}"] = data[0]
                for pin, function in outputs.items():
                    if pin in pins:
                        bit = pins[pin][0]
                        inverted = function.strip().endswith("N") or pin.endswith("N")
                        self.drivers[bit] = (name, pin)
                        self.inputs.append(("register", source, bit, inverted))
                continue
            for pin, function in outputs.items():
                if pin not in pins:
                    continue
                names = [p for p, (d, f) in info["pins"].items() if d == "input"]
                evaluate = compile_function(function, names)
                connections = {p: pins[p][0] for p in names if p in pins}
                self.gates.append((name, pins[pin][0], connections, evaluate))
                self.drivers[pins[pin][0]] = (name, pin)
        for port in self.netlist["ports"]["output"]:
            for bit in expand(port, self.netlist["widths"]):
                self.sinks[f"port {bit}"] = bit
        self.order()

    def order(self):
        produced = {}
        for index, gate in enumerate(self.gates):
            produced[gate[1]] = index
        state = {}
        ordered = []
        for start in range(len(self.gates)):
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                index, done = stack.pop()
                if done:
                    state[index] = 2
                    ordered.append(self.gates[index])
                    continue
                if state.get(index) == 2:
                    continue
                if state.get(index) == 1:
                    continue
                state[index] = 1
                stack.append((index, True))
                gate = self.gates[index]
                sources = gate[2].values() if isinstance(gate[2], dict) else gate[2]
                for source in sources:
                    other = produced.get(source)
                    if other is not None and state.get(other) != 2:
                        if state.get(other) == 1:
                            raise SystemExit(f"eco_cone: combinational loop through {source}")
                        stack.append((other, False))
        self.gates = ordered

    def simulate(self, values, stimulus):
        for kind, key, bit, *rest in self.inputs:
            if kind == "port":
                values[bit] = stimulus.port(key)
            elif kind == "macro":
                values[bit] = stimulus.macro(key)
            else:
                word = stimulus.register(key)
                values[bit] = ~word if rest[0] else word
        values["1'b1"] = np.full(WORDS, ONES)
        values["1'b0"] = np.zeros(WORDS, np.uint64)
        values["1'bx"] = values["1'b0"]
        for name, out, connections, evaluate in self.gates:
            if evaluate is None:
                values[out] = values.get(connections[0], stimulus.undriven(connections[0]))
            else:
                values[out] = evaluate({p: values.get(b, stimulus.undriven(b)) for p, b in connections.items()})
        return values


# Generic gates of the RTL

class RtlDesign:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.names = {}
        self.bit_names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if name.startswith("$"):
                continue
            bits = net["bits"]
            for index, bit in enumerate(bits):
                label = f"{name}[{index + net.get('offset', 0)}]" if len(bits) > 1 else name
                self.names[label] = bit
                self.bit_names[bit].append(label)
        self.gates = []
        self.inputs = []
        self.sinks = {}
        for name, port in module["ports"].items():
            bits = port["bits"]
            for index, bit in enumerate(bits):
                label = f"{name}[{index}]" if len(bits) > 1 else name
                if port["direction"] == "input":
                    self.inputs.append(("port", label, bit))
                else:
                    self.sinks[f"port {label}"] = bit
        driven = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in ("$_AND_", "$_OR_", "$_XOR_", "$_NOT_", "$_MUX_", "$_XNOR_", "$_NAND_", "$_NOR_",
                        "$_ANDNOT_", "$_ORNOT_", "$_BUF_"):
                self.gates.append((kind, connections["Y"][0], {k: v[0] for k, v in connections.items() if k != "Y"}))
                driven[connections["Y"][0]] = len(self.gates) - 1
            elif kind.startswith("$_DFF") or kind.startswith("$_SDFF") or kind.startswith("$_DFFE"):
                q = connections["Q"][0]
                labels = [n for n in self.bit_names.get(q, [])]
                source = min(labels, key=len) if labels else f"${q}"
                self.inputs.append(("register", source, q, labels))
                self.sinks[f"register {source}"] = connections["D"][0]
                for label in labels:
                    self.sinks.setdefault(f"register {label}", connections["D"][0])
            elif kind.startswith("ICG"):
                self.sinks[f"gate {name}"] = connections["ENA"][0]
            else:
                directions = cell.get("port_directions", {})
                for pin, bits in connections.items():
                    for index, bit in enumerate(bits):
                        key = f"{name}/{pin}[{index}]" if len(bits) > 1 else f"{name}/{pin}"
                        if directions.get(pin) == "output":
                            self.inputs.append(("macro", key, bit))
                        else:
                            self.sinks[f"macro {key}"] = bit
        self.driven = driven
        self.order()
        self.driver_of = {gate[1]: gate for gate in self.gates}
        self.input_of = {entry[2]: entry for entry in self.inputs}

    def order(self):
        state, ordered = {}, []
        for start in range(len(self.gates)):
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                index, done = stack.pop()
                if done:
                    state[index] = 2
                    ordered.append(self.gates[index])
                    continue
                if state.get(index):
                    continue
                state[index] = 1
                stack.append((index, True))
                for source in self.gates[index][2].values():
                    other = self.driven.get(source)
                    if other is not None and not state.get(other):
                        stack.append((other, False))
        self.gates = ordered

    def prefer(self, names, first_high=True):
        """Name each register as the cells do, where one of its wires has that name.

        An unpacked array is one flat wire here, while the cells name its bits by element
        and bit (name[r][b]). Element 0 takes the highest slice when first_high is set.
        """
        self.preferred = set(names)
        shapes = collections.defaultdict(lambda: [0, 0])
        for name in names:
            match = re.fullmatch(r"(.*)\[(\d+)\]\[(\d+)\]", name)
            if match:
                shape = shapes[match.group(1)]
                shape[0] = max(shape[0], int(match.group(2)) + 1)
                shape[1] = max(shape[1], int(match.group(3)) + 1)
        self.aliases = {}
        for label in list(self.names):
            match = re.fullmatch(r"(.*)\[(\d+)\]", label)
            if not match or match.group(1) not in shapes:
                continue
            rows, width = shapes[match.group(1)]
            index = int(match.group(2))
            if index >= rows * width:
                continue
            row = rows - 1 - index // width if first_high else index // width
            self.aliases[label] = f"{match.group(1)}[{row}][{index % width}]"
        for kind, key, bit, *rest in self.inputs:
            if kind == "register":
                for label in list(rest[0]):
                    if label in self.aliases:
                        rest[0].append(self.aliases[label])
                        self.sinks.setdefault(f"register {self.aliases[label]}", self.sinks[f"register {key}"])

    def register_name(self, key, labels):
        for label in sorted(labels, key=len):
            if label in getattr(self, "preferred", ()):
                return label
        return key

    def simulate(self, stimulus):
        values = {"0": np.zeros(WORDS, np.uint64), "1": np.full(WORDS, ONES),
                  "x": np.zeros(WORDS, np.uint64), "z": np.zeros(WORDS, np.uint64)}
        for kind, key, bit, *rest in self.inputs:
            if kind == "port":
                values[bit] = stimulus.port(key)
            elif kind == "macro":
                values[bit] = stimulus.macro(key)
            else:
                values[bit] = stimulus.register(self.register_name(key, rest[0]))
        zero = values["0"]
        for kind, out, pins in self.gates:
            a = values.get(pins.get("A"), zero)
            b = values.get(pins.get("B"), zero)
            if kind == "$_AND_":
                values[out] = a & b
            elif kind == "$_OR_":
                values[out] = a | b
            elif kind == "$_XOR_":
                values[out] = a ^ b
            elif kind == "$_XNOR_":
                values[out] = ~(a ^ b)
            elif kind == "$_NAND_":
                values[out] = ~(a & b)
            elif kind == "$_NOR_":
                values[out] = ~(a | b)
            elif kind == "$_ANDNOT_":
                values[out] = a & ~b
            elif kind == "$_ORNOT_":
                values[out] = a | ~b
            elif kind == "$_NOT_":
                values[out] = ~a
            elif kind == "$_BUF_":
                values[out] = a
            else:
                s = values.get(pins.get("S"), zero)
                values[out] = (a & ~s) | (b & s)
        return values


# Shared random inputs

class Stimulus:
    def __init__(self, seed):
        self.seed = seed
        self.cache = {}

    # Share of ones in each word of patterns. Uniform bits alone would almost never make a
    # wide AND or OR, an equal compare of two words or a good parity, so most words lean
    # strongly to zeros or to ones.
    BIAS = [0.5, 0.5, 0.5, 0.5, 0.9, 0.1, 0.97, 0.03, 0.99, 0.01, 0.995, 0.005, 0.75, 0.25, 0.999, 0.001]

    # Share of patterns in which a group of bits (a register or macro pin bus) takes a share of
    # its own. With one share for every bit of a pattern, all four tag ways compare equal
    # together, or none does, so a fix that tells the ways apart changes no sink.
    DEVIATE = 0.3

    @staticmethod
    def generator(*key):
        digest = hashlib.sha256(repr(key).encode()).digest()
        return np.random.default_rng(int.from_bytes(digest[:8], "little"))

    def share(self, key):
        group = re.sub(r"\[\d+\]", "", repr(key))
        if group not in self.cache:
            generator = self.generator(self.seed, "group", group)
            own = generator.random((WORDS, 64)) < self.DEVIATE
            shares = np.array(self.BIAS)[generator.integers(0, len(self.BIAS), (WORDS, 64))]
            self.cache[group] = np.where(own, shares, np.array(self.BIAS[:WORDS])[:, None])
        return self.cache[group]

    def word(self, key):
        if key not in self.cache:
            bits = self.generator(self.seed, key).random((WORDS, 64)) < self.share(key)
            weights = np.uint64(1) << np.arange(64, dtype=np.uint64)
            self.cache[key] = (bits.astype(np.uint64) * weights).sum(axis=1, dtype=np.uint64)
        return self.cache[key]

    def port(self, name):
        return self.word(("port", name))

    def register(self, name):
        return self.word(("register", name))

    def macro(self, key):
        return self.word(("macro", normal_macro(key)))

    def undriven(self, bit):
        return np.zeros(WORDS, np.uint64)


def normal_macro(key):
    return key


def key_of(words):
    return words.tobytes()


# Commands

def load(args):
    liberty_files = args.liberty
    netlist = read_cell_netlist(args.netlist)
    masters = {master for master, _, _ in netlist["cells"]}
    liberty = read_liberty(liberty_files, masters)
    macros = {}
    for spec in args.macro:
        master, pins = spec.split(":", 1)
        macros[master] = {p.split("=")[0]: p.split("=")[1] for p in pins.split(",")}
    missing = masters - set(liberty) - set(macros)
    if missing:
        raise SystemExit(f"eco_cone: cells without Liberty or macro entry: {sorted(missing)[:10]}")
    return netlist, liberty, macros



def signature_index(values, bits):
    """Nets by their values and by their complement."""
    index = collections.defaultdict(list)
    for bit in bits:
        words = values.get(bit)
        if words is None or np.ndim(words) == 0:
            continue
        index[(key_of(words), False)].append(bit)
        index[(key_of(~words), True)].append(bit)
    return index


def find(index, words):
    """Nets equal to words, or to their complement, each with its polarity."""
    if words is None or np.ndim(words) == 0:
        return []
    found = [(bit, False) for bit in index.get((key_of(words), False), [])]
    found += [(bit, True) for bit in index.get((key_of(words), True), [])]
    return found


class Patch:
    """New gates of the patched RTL between reused nets and the cut nets."""

    def __init__(self, new, new_values, index, cells, prover=None):
        self.prover = prover
        self.new = new
        self.values = new_values
        self.index = index
        self.cells = cells
        self.driver = {gate[1]: gate for gate in new.gates}
        self.gates = []
        self.reused = {}
        self.built = {}
        self.refuted = []
        self.excluded = set()
        self.unproved = set()
        self.preferred = set()

    def net(self, bit):
        """A net of the cells for an RTL bit: reused where one has its values, else built."""
        if bit in self.built:
            return self.built[bit]
        if bit in ("0", "1", "x", "z"):
            self.built[bit] = ("const", "1" if bit == "1" else "0")
            return self.built[bit]
        matches = [m for m in find(self.index, self.values.get(bit))
                   if m[0] in self.cells.drivers and m[0] not in self.excluded]
        for net, inverted in sorted(matches, key=lambda m: (m[0] not in self.preferred, m[1]))[:40]:
            if self.prover is None or net in self.unproved or self.prover.equal(net, inverted, self.new, bit):
                self.reused[net] = inverted
                self.built[bit] = ("net", net, inverted)
                return self.built[bit]
            self.refuted.append((net, bit))
        gate = self.driver.get(bit)
        if gate is None:
            raise SystemExit(f"eco_cone: RTL bit {bit} has no driver and no net of the cells")
        kind, out, pins = gate
        inputs = {pin: self.net(source) for pin, source in sorted(pins.items())}
        name = f"g{len(self.gates)}"
        self.gates.append((name, kind, inputs))
        self.built[bit] = ("gate", name)
        return self.built[bit]

    def depth(self, net):
        return 0


def label_bits(design, label):
    return design.names.get(label)


def cut_nets(cells, index, old_values, label_bit):
    """The nets of the cells that carry an RTL bit, without their buffered copies."""
    matches = [m for m in find(index, old_values.get(label_bit)) if m[0] in cells.drivers]
    nets = {m[0]: m[1] for m in matches}
    gates = {gate[1]: gate for gate in cells.gates}
    roots = {}
    for net, inverted in nets.items():
        gate = gates.get(net)
        sources = []
        if gate is not None:
            sources = list(gate[2].values()) if isinstance(gate[2], dict) else list(gate[2])
        if len(sources) == 1 and sources[0] in nets:
            continue
        roots[net] = inverted
    return roots


def apply_patch(cells, values, stimulus, cuts, patch_gates, built):
    """Simulate the cells with the loads of each cut net moved to its new function.

    A cut net keeps its driver, so the patch reads the driven value of a net while the cells
    read what their input pins see. Rounds repeat until the patch's outputs settle.
    Returns what the pins see and what the drivers drive.
    """
    zero = np.zeros(WORDS, np.uint64)
    seen, driven = dict(values), dict(values)
    forced = {}
    for _ in range(32):
        local = {}

        def value(ref):
            if ref[0] == "const":
                return np.full(WORDS, ONES) if ref[1] == "1" else zero
            if ref[0] == "net":
                words = driven[ref[1]]
                return ~words if ref[2] else words
            return local[ref[1]]

        for name, kind, inputs in patch_gates:
            a = value(inputs["A"]) if "A" in inputs else zero
            b = value(inputs["B"]) if "B" in inputs else zero
            if kind == "$_AND_":
                local[name] = a & b
            elif kind == "$_OR_":
                local[name] = a | b
            elif kind == "$_XOR_":
                local[name] = a ^ b
            elif kind == "$_XNOR_":
                local[name] = ~(a ^ b)
            elif kind == "$_NAND_":
                local[name] = ~(a & b)
            elif kind == "$_NOR_":
                local[name] = ~(a | b)
            elif kind == "$_ANDNOT_":
                local[name] = a & ~b
            elif kind == "$_ORNOT_":
                local[name] = a | ~b
            elif kind == "$_NOT_":
                local[name] = ~a
            elif kind == "$_BUF_":
                local[name] = a
            elif kind == "$_MUX_":
                select = value(inputs["S"])
                local[name] = (a & ~select) | (b & select)
            else:
                raise SystemExit(f"eco_cone: gate kind {kind} is not handled")
        new_forced = {}
        for net, (inverted, ref) in cuts.items():
            words = value(ref)
            new_forced[net] = ~words if inverted else words
        if forced and all(np.array_equal(new_forced[n], forced[n]) for n in new_forced):
            break
        forced = new_forced
        for net, words in forced.items():
            seen[net] = words
        behind = set(forced)
        for name, out, connections, evaluate in cells.gates:
            sources = connections.values() if isinstance(connections, dict) else connections
            if not any(source in behind for source in sources):
                continue
            behind.add(out)
            if evaluate is None:
                driven[out] = seen.get(connections[0], zero)
            else:
                driven[out] = evaluate({p: seen.get(b, zero) for p, b in connections.items()})
            seen[out] = forced.get(out, driven[out])
    else:
        raise SystemExit("eco_cone: the patched cells did not settle in 32 rounds")
    return seen, driven



# Proofs of single matches

def table(evaluate, pins):
    """Rows of the on-set of a cell function, for BLIF."""
    rows = []
    for combination in range(2 ** len(pins)):
        values = {pin: (ONES if (combination >> k) & 1 else np.uint64(0)) for k, pin in enumerate(pins)}
        result = evaluate(values)
        if np.uint64(result) & np.uint64(1):
            rows.append("".join("1" if (combination >> k) & 1 else "0" for k in range(len(pins))))
    return rows


class Prover:
    """Combinational equivalence of a net of the cells and an RTL bit, by ABC's cec."""

    def __init__(self, cells, rtl_designs, work):
        self.cells = cells
        self.rtl = rtl_designs
        self.work = work
        self.cell_gates = {gate[1]: gate for gate in cells.gates}
        self.cell_inputs = {entry[2]: entry for entry in cells.inputs}
        self.count = 0
        self.cache = {}

    def cell_cone(self, net, lines, inputs, seen):
        if net in seen:
            return
        seen.add(net)
        name = f"c_{net}"
        if net in self.cell_inputs:
            kind, key, bit, *rest = self.cell_inputs[net]
            source = f"{kind}:{key}"
            inputs.add(source)
            lines.append(f".names {quote(source)} {quote(name)}\n{'0' if kind == 'register' and rest[0] else '1'} 1")
            return
        if net in ("1'b1", "1'b0"):
            lines.append(f".names {quote(name)}" + ("\n1" if net == "1'b1" else ""))
            return
        gate = self.cell_gates.get(net)
        if gate is None:
            lines.append(f".names {quote(name)}")
            return
        _, out, connections, evaluate = gate
        if evaluate is None:
            self.cell_cone(connections[0], lines, inputs, seen)
            lines.append(f".names {quote('c_' + connections[0])} {quote(name)}\n1 1")
            return
        pins = sorted(connections)
        for pin in pins:
            self.cell_cone(connections[pin], lines, inputs, seen)
        rows = table(evaluate, pins)
        lines.append(f".names {' '.join(quote('c_' + connections[p]) for p in pins)} {quote(name)}"
                     + "".join(f"\n{row} 1" for row in rows))

    def rtl_cone(self, design, bit, lines, inputs, seen):
        if bit in seen:
            return
        seen.add(bit)
        name = f"r_{bit}"
        if bit in ("0", "x", "z"):
            lines.append(f".names {quote(name)}")
            return
        if bit == "1":
            lines.append(f".names {quote(name)}\n1")
            return
        entry = design.input_of.get(bit)
        if entry is not None:
            kind, key, _, *rest = entry
            if kind == "register":
                key = design.register_name(key, rest[0])
            source = f"{kind}:{key}"
            inputs.add(source)
            lines.append(f".names {quote(source)} {quote(name)}\n1 1")
            return
        gate = design.driver_of.get(bit)
        if gate is None:
            lines.append(f".names {quote(name)}")
            return
        kind, out, pins = gate
        for source in pins.values():
            self.rtl_cone(design, source, lines, inputs, seen)
        a, b, select = (quote(f"r_{pins.get(k)}") for k in ("A", "B", "S"))
        rows = {"$_AND_": (f"{a} {b}", ["11"]), "$_OR_": (f"{a} {b}", ["1-", "-1"]),
                "$_XOR_": (f"{a} {b}", ["10", "01"]), "$_XNOR_": (f"{a} {b}", ["11", "00"]),
                "$_NAND_": (f"{a} {b}", ["0-", "-0"]), "$_NOR_": (f"{a} {b}", ["00"]),
                "$_ANDNOT_": (f"{a} {b}", ["10"]), "$_ORNOT_": (f"{a} {b}", ["1-", "-0"]),
                "$_NOT_": (a, ["0"]), "$_BUF_": (a, ["1"]),
                "$_MUX_": (f"{a} {b} {select}", ["1-0", "-11"])}[kind]
        lines.append(f".names {rows[0]} {quote(name)}" + "".join(f"\n{row} 1" for row in rows[1]))

    def equal(self, net, inverted, design, bit):
        """True when the net equals the RTL bit (its complement if inverted), for all inputs."""
        key = (net, inverted, id(design), bit)
        if key not in self.cache:
            self.cache[key] = self.prove(net, inverted, design, bit)
        return self.cache[key]

    def prove(self, net, inverted, design, bit):
        import subprocess
        self.count += 1
        cell_lines, cell_inputs = [], set()
        self.cell_cone(net, cell_lines, cell_inputs, set())
        rtl_lines, rtl_inputs = [], set()
        self.rtl_cone(design, bit, rtl_lines, rtl_inputs, set())
        inputs = sorted(cell_inputs | rtl_inputs)
        files = []
        for tag, lines, root, flip in (("cells", cell_lines, f"c_{net}", inverted), ("rtl", rtl_lines, f"r_{bit}", False)):
            path = f"{self.work}/prove{self.count}_{tag}.blif"
            with open(path, "w") as handle:
                handle.write(f".model cone\n.inputs {' '.join(quote(i) for i in inputs)}\n.outputs out\n")
                handle.write("\n".join(lines) + "\n")
                handle.write(f".names {quote(root)} out\n{'0' if flip else '1'} 1\n.end\n")
            files.append(path)
        result = subprocess.run(["yosys-abc", "-c", f"cec {files[0]} {files[1]}"], capture_output=True, text=True,
                                timeout=600)
        text = result.stdout + result.stderr
        if "Networks are equivalent" in text:
            return True
        if "Networks are NOT EQUIVALENT" in text or "NOT EQUIVALENT" in text:
            return False
        raise SystemExit(f"eco_cone: the proof of {net} against {bit} ended without an answer:\n{text[-800:]}")


def quote(name):
    return re.sub(r"[^A-Za-z0-9_:.\[\]/$]", "_", str(name))



def write_patch_module(patch_result, name, path):
    """The patch as a module of plain expressions: one input a reused net, one output a cut net."""
    inputs = sorted(patch_result["reused"])
    port = {net: f"in_{index}" for index, net in enumerate(inputs)}
    outputs = sorted(patch_result["cuts"])
    out_port = {net: f"out_{index}" for index, net in enumerate(outputs)}

    def ref(value):
        kind = value[0]
        if kind == "const":
            return "1'b1" if value[1] == "1" else "1'b0"
        if kind == "net":
            return ("~" if value[2] else "") + port[value[1]]
        return value[1]

    lines = [f"module {name} ("]
    lines.append(",\n".join([f"  input  wire {port[n]}" for n in inputs]
                            + [f"  output wire {out_port[n]}" for n in outputs]))
    lines.append(");")
    for gate, kind, pins in patch_result["gates"]:
        a, b = ref(pins["A"]) if "A" in pins else None, ref(pins["B"]) if "B" in pins else None
        expression = {"$_AND_": f"{a} & {b}", "$_OR_": f"{a} | {b}", "$_XOR_": f"{a} ^ {b}",
                      "$_NOT_": f"~{a}", "$_XNOR_": f"~({a} ^ {b})", "$_NAND_": f"~({a} & {b})",
                      "$_NOR_": f"~({a} | {b})", "$_ANDNOT_": f"{a} & ~{b}", "$_ORNOT_": f"{a} | ~{b}",
                      "$_BUF_": a,
                      "$_MUX_": f"{ref(pins['S']) if 'S' in pins else ''} ? {b} : {a}"}[kind]
        lines.append(f"  wire {gate} = {expression};")
    for net in outputs:
        inverted, source = patch_result["cuts"][net]
        lines.append(f"  assign {out_port[net]} = {'~' if inverted else ''}{source[1]};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(path + ".ports.tcl", "w") as handle:
        handle.write("# Written by scripts/eco_cone.py: the patch module's ports and the nets they stand for\n")
        handle.write("set patch_inputs {" + " ".join(f"{port[n]} {n}" for n in inputs) + "}\n")
        handle.write("set patch_outputs {" + " ".join(f"{out_port[n]} {n}" for n in outputs) + "}\n")
    return {"inputs": {port[n]: n for n in inputs}, "outputs": {out_port[n]: n for n in outputs}}


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--outputs-of":
        with open(sys.argv[2]) as handle:
            ports = json.load(handle)["modules"][sys.argv[3]]["ports"]
        print(",".join(f"{name}=output" for name, port in ports.items() if port["direction"] == "output"))
        return
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat netlist of cells")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", action="append", default=[],
                        help="MASTER:pin=direction,... for cells without a Liberty function")
    parser.add_argument("--old", required=True, help="frozen RTL as generic gates (JSON)")
    parser.add_argument("--new", required=True, help="patched RTL as generic gates (JSON)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", required=True)
    parser.add_argument("--cut", nargs="*", default=[],
                        help="RTL wires whose nets the patch re-drives, as WIRE or OLD=NEW")
    parser.add_argument("--avoid", action="append", default=[],
                        help="file of nets that the patch must not read, one a line (late arrivals)")
    parser.add_argument("--patch-module", help="write the patch as a Verilog module to this file")
    parser.add_argument("--patch-name", default="eco_patch")
    parser.add_argument("--search", action="store_true",
                        help="add changed wires to the cut while that lowers the unequal sinks")
    args = parser.parse_args()
    analyse(args)


def analyse(args):
    netlist, liberty, macros = load(args)
    progress(f"{len(netlist['cells'])} cells read from {args.netlist}")
    cells = CellDesign(netlist, liberty, macros)
    old = RtlDesign(args.old, args.top)
    new = RtlDesign(args.new, args.top)
    registers = [entry[1] for entry in cells.inputs if entry[0] == "register"]
    old.prefer(registers)
    new.prefer(registers)
    for design in (old, new):
        for sink, bit in design.sinks.items():
            if sink.startswith("register "):
                design.names.setdefault("next:" + sink[len("register "):], bit)
    stimulus = Stimulus(args.seed)
    cell_values = cells.simulate({}, stimulus)
    old_values = old.simulate(stimulus)
    new_values = new.simulate(stimulus)
    progress("simulated the cells and both RTLs")

    # Compare the sinks of the cells with the frozen RTL
    mismatched = [s for s, bit in cells.sinks.items()
                  if s in old.sinks and not np.array_equal(cell_values[bit], old_values[old.sinks[s]])]
    unmatched = [s for s in cells.sinks if s not in old.sinks]
    progress(f"{len(cells.sinks)} sinks, {len(unmatched)} without an RTL twin, "
             f"{len(mismatched)} unequal to the frozen RTL")
    changed = [s for s in new.sinks if s in old.sinks
               and not np.array_equal(new_values[new.sinks[s]], old_values[old.sinks[s]])]
    progress(f"{len(changed)} sinks change in the patched RTL")
    if args.cut and not changed:
        raise SystemExit("eco_cone: no sink tells the patched RTL from the frozen one on these patterns, "
                         "so the patch could not be checked")
    result = {"mismatched": mismatched[:200], "unmatched": unmatched[:200], "changed_sinks": len(changed),
              "changed": changed[:200]}

    # List the changed RTL wires that have a net of the cells
    index = signature_index(cell_values, cells.drivers)
    changed_wires = []
    for label, bit in sorted(old.names.items()):
        new_bit = new.names.get(label)
        if new_bit is None or bit in ("0", "1", "x") or new_bit in ("0", "1", "x"):
            continue
        before, after = old_values.get(bit), new_values.get(new_bit)
        if before is None or after is None or np.array_equal(before, after):
            continue
        nets = cut_nets(cells, index, old_values, bit)
        changed_wires.append({"wire": label, "nets": {n: ("inverted" if i else "same") for n, i in nets.items()}})
    result["changed_wires"] = changed_wires
    progress(f"{len(changed_wires)} RTL wire bits change, "
             f"{sum(1 for w in changed_wires if w['nets'])} of them with a net of the cells")

    # Build the patch for the cut wires and check every sink
    if args.cut:
        import tempfile
        work = tempfile.mkdtemp(prefix="eco_cone_")
        prover = Prover(cells, [old, new], work)
        fanout = collections.defaultdict(list)
        for gate in cells.gates:
            sources = gate[2].values() if isinstance(gate[2], dict) else gate[2]
            for source in sources:
                fanout[source].append(gate[1])
        order = {gate[1]: position for position, gate in enumerate(new.gates)}

        def split(label):
            return label.split("=", 1) if "=" in label else (label, label)

        def proven_nets(label):
            bit = old.names.get(split(label)[0])
            nets = cut_nets(cells, index, old_values, bit)
            return {n: i for n, i in nets.items() if prover.equal(n, i, old, bit)}

        def build(labels):
            cut_map = {label: proven_nets(label) for label in labels}
            behind = set()
            stack = [n for nets in cut_map.values() for n in nets]
            while stack:
                net = stack.pop()
                for other in fanout.get(net, ()):
                    if other not in behind:
                        behind.add(other)
                        stack.append(other)
            patch = Patch(new, new_values, index, cells, prover)
            cuts = {}
            driven = cell_values
            changed_nets = set()
            def position(label):
                right = split(label)[1]
                return len(order) if right.startswith("hold:") else order.get(new.names[right], 0)

            for label in sorted(labels, key=position):
                # Nets behind earlier cuts now carry their patched values and may serve as they
                # are, taken by their values alone; the checks at the end cover them
                if cuts:
                    patch.index = signature_index(driven, cells.drivers)
                    patch.values = new_values
                    patch.unproved = changed_nets
                own = set(cut_map[label])
                stack = list(own)
                while stack:
                    net = stack.pop()
                    for other in fanout.get(net, ()):
                        if other not in own:
                            own.add(other)
                            stack.append(other)
                # A cut net keeps its driver, whose output the new logic may read; only its loads move
                patch.excluded = (own - set(cut_map[label])) | (avoid - set(cut_map[label]))
                patch.preferred = set(cut_map[label])
                left, right = split(label)
                if right.startswith("hold:"):
                    # The register keeps its value while the wire is high, and otherwise loads
                    # what its old input logic now gives
                    register = left[len("next:"):]
                    outputs = [e for e in cells.inputs if e[0] == "register" and e[1] == register]
                    if not left.startswith("next:") or not outputs:
                        raise SystemExit(f"eco_cone: {label} needs next:REGISTER on the left")
                    old_input = sorted(cut_map[label])[0]
                    inputs = {"A": ("net", old_input, cut_map[label][old_input]),
                              "B": ("net", outputs[0][2], outputs[0][3]),
                              "S": patch.net(new.names[right[len("hold:"):]])}
                    patch.reused[old_input] = cut_map[label][old_input]
                    patch.reused[outputs[0][2]] = outputs[0][3]
                    patch.unproved.add(old_input)
                    name = f"g{len(patch.gates)}"
                    patch.gates.append((name, "$_MUX_", inputs))
                else:
                    new_bit = new.names[right]
                    kind, out, pins = patch.driver[new_bit]
                    inputs = {pin: patch.net(source) for pin, source in sorted(pins.items())}
                    name = f"g{len(patch.gates)}"
                    patch.gates.append((name, kind, inputs))
                    patch.built[new_bit] = ("gate", name)
                for net, inverted in cut_map[label].items():
                    cuts[net] = (inverted, ("gate", name))
                changed_nets |= own
                seen, driven = apply_patch(cells, cell_values, stimulus, cuts, patch.gates, patch.built)
            patched = seen
            worse = []
            for sink, bit in cells.sinks.items():
                if sink not in new.sinks:
                    continue
                wrong = patched[bit] ^ new_values[new.sinks[sink]]
                before = (cell_values[bit] ^ old_values[old.sinks[sink]]) if sink in old.sinks \
                    else np.zeros(WORDS, np.uint64)
                if np.any(wrong & ~before):
                    worse.append(sink)
            return patch, cuts, worse

        avoid = set()
        for path in args.avoid:
            with open(path) as handle:
                avoid |= {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        if avoid:
            progress(f"{len(avoid)} nets are not read by the patch")
        labels = list(args.cut)
        for label in labels:
            right = split(label)[1]
            if right.startswith("hold:"):
                right = right[len("hold:"):]
            if split(label)[0] not in old.names or right not in new.names:
                raise SystemExit(f"eco_cone: no RTL wire {label}")
            if not proven_nets(label):
                raise SystemExit(f"eco_cone: no net of the cells is proved to carry {label}")
        patch, cuts, worse = build(labels)
        progress(f"cut {', '.join(labels)}: {len(worse)} sinks unequal to the patched RTL")
        candidates = sorted((w["wire"] for w in changed_wires if w["nets"] and w["wire"] not in labels
                             and w["wire"] in new.names),
                            key=lambda l: order.get(new.names[l], 0))
        for label in candidates if args.search else []:
            if not worse:
                break
            if not proven_nets(label):
                continue
            trial = build(labels + [label])
            if len(trial[2]) < len(worse):
                labels.append(label)
                patch, cuts, worse = trial
                progress(f"cut {label} as well: {len(worse)} sinks unequal")
        progress(f"{prover.count} proofs, {len(patch.refuted)} candidate nets refuted")
        progress(f"patch: {len(patch.gates)} new gates, {len(patch.reused)} nets reused, "
                 f"{len(cuts)} nets re-driven, {len(worse)} sinks unequal to the patched RTL")
        result["patch"] = {"cut_wires": labels, "gates": patch.gates, "reused": patch.reused,
                           "reused_unproved": sorted(n for n in patch.reused if n in patch.unproved),
                           "cuts": {n: [i, r] for n, (i, r) in cuts.items()}, "unequal": worse[:200]}
        if args.patch_module:
            result["patch"]["ports"] = write_patch_module(result["patch"], args.patch_name, args.patch_module)
            progress(f"patch module {args.patch_name} written to {args.patch_module}")
    with open(args.report, "w") as report:
        json.dump(result, report, indent=1, default=str)
    if args.cut and worse:
        raise SystemExit(f"eco_cone: {len(worse)} sinks of the patched cells are unequal to the patched RTL, "
                         f"such as {', '.join(worse[:5])}")


if __name__ == "__main__":
    main()

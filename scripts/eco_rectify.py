#!/usr/bin/env python3
# Functional ECO patch by the changed registers' fan-in cones
"""Patch a routed netlist so that every register, clock gate, macro input and output port
sees the function that the patched RTL's synthesized netlist gives it.

Register names match between the two netlists; gate and net names do not. Both netlists
are simulated on the same values at every register output, macro output and input port,
with each macro bit that a compare reads set equal, in half the patterns, to the word that
it is compared with, so that the tag compares hit. A sink whose input differs is changed.

From each changed sink the patch walks back through both netlists at once. Where the
routed cell has the function of the synthesized one, the routed cell is kept as the
template, and the walk goes on into the inputs that differ; the routed cell is rewired in
place when no other load needs its old output, and copied otherwise. Where a synthesized
net has an equal routed net, proved by ABC's cec on both cones, that net is read. Where
neither holds, the synthesized cell is copied. Routed cells left without loads are
removed. The patched netlist is then compared with the synthesized one by cec at every
sink, first all together and then by group (a register array, a macro pin bus), and each
sink of an unequal group is walked again, until cec finds none.

Two options try to shrink the patch: --complements reads a routed net through an inverter
where it is the complement of the synthesized net, and --resubstitute re-drives one net of
a routed cone, by a routed or synthesized net or through one AND or OR gate, where the
routed and synthesized cells differ. Both are slow at the partition's size and make does
not pass them (runs/eco_27_partition_layout_eco.rst).
"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cone  # noqa: E402

eco_cone.WORDS = 64
WORDS = 64


TABLES = {}


def progress(text):
    print(f"eco_rectify: {text}", flush=True)


def quote(name):
    return re.sub(r"[^A-Za-z0-9_:.\[\]/$]", "_", str(name))


class Design:
    """A flat cell netlist with the functions, drivers and loads of every net."""

    def __init__(self, path, liberty, macros, tag):
        self.tag = tag
        self.netlist = eco_cone.read_cell_netlist(path)
        masters = {master for master, _, _ in self.netlist["cells"]}
        self.liberty = liberty
        missing = masters - set(self.liberty) - set(macros)
        if missing:
            raise SystemExit(f"eco_rectify: cells without Liberty or macro entry: {sorted(missing)[:10]}")
        self.cells = eco_cone.CellDesign(self.netlist, self.liberty, macros)
        self.master = {name: master for master, name, _ in self.netlist["cells"]}
        self.pins = {name: pins for _, name, pins in self.netlist["cells"]}
        self.gate = {}
        self.order = {}
        for index, gate in enumerate(self.cells.gates):
            self.gate[gate[1]] = gate
            self.order[gate[1]] = index
        self.boundary = {}
        for entry in self.cells.inputs:
            kind, key, bit, *rest = entry
            self.boundary[bit] = (kind, key, bool(rest[0]) if rest else False)
        self.by_boundary = {(kind, key): (bit, inverted) for bit, (kind, key, inverted) in self.boundary.items()}
        self.outputs_of = collections.defaultdict(list)
        for gate in self.cells.gates:
            if gate[0] != "assign":
                self.outputs_of[gate[0]].append(gate[1])
        # Loads of each net: (instance, pin), sinks included
        self.loads = collections.defaultdict(list)
        for master, name, pins in self.netlist["cells"]:
            info = self.liberty.get(master)
            for pin, bits in pins.items():
                if info is not None and info["pins"].get(pin, ("",))[0] == "output":
                    continue
                if info is None and macros.get(master, {}).get(pin) == "output":
                    continue
                for bit in bits:
                    self.loads[bit].append((name, pin))
        self.port_loads = collections.defaultdict(list)
        for key, bit in self.cells.sinks.items():
            if key.startswith("port "):
                self.port_loads[bit].append(key)
        self.values = {}

    def function(self, net):
        """Function of the cell driving net: (output pin, Liberty function, inputs), or None."""
        gate = self.gate.get(net)
        if gate is None or gate[0] == "assign" or gate[3] is None:
            return None
        name = gate[0]
        info = self.liberty[self.master[name]]
        pin = next(p for p, bits in self.pins[name].items() if bits == [net])
        direction, function = info["pins"][pin]
        inputs = tuple(sorted(p for p, (d, f) in info["pins"].items() if d == "input"))
        return pin, function.replace(" ", ""), inputs

    def is_buffer(self, net):
        entry = self.function(net)
        return entry is not None and len(entry[2]) == 1 and entry[1] == entry[2][0]


class Stimulus(eco_cone.Stimulus):
    """The shared stimulus, with macro bits set equal to the words they are compared with."""

    def __init__(self, seed):
        super().__init__(seed)
        self.forced = {}

    def share(self, key):
        group = re.sub(r"\[\d+\]", "", repr(key))
        if group not in self.cache:
            generator = self.generator(self.seed, "group", group)
            own = generator.random((WORDS, 64)) < self.DEVIATE
            shares = np.array(self.BIAS)[generator.integers(0, len(self.BIAS), (WORDS, 64))]
            self.cache[group] = np.where(own, shares, np.resize(np.array(self.BIAS), WORDS)[:, None])
        return self.cache[group]

    def macro(self, key):
        if key in self.forced:
            return self.forced[key]
        return super().macro(key)


def compare_pairs(design):
    """Macro output bits that an XOR or XNOR compares with another net, with the polarity."""
    def trace(net):
        inverted = False
        for _ in range(8):
            if net in design.boundary:
                return net, inverted
            entry = design.function(net)
            if entry is None or len(entry[2]) != 1:
                return net, inverted
            pin, function, inputs = entry
            if function == f"!{inputs[0]}":
                inverted = not inverted
            elif function != inputs[0]:
                return net, inverted
            net = design.gate[net][2][inputs[0]]
        return net, inverted

    pairs = {}
    for name, out, connections, evaluate in design.cells.gates:
        if evaluate is None or len(connections) != 2:
            continue
        master = design.master.get(name, "")
        if not master.startswith(("XOR2", "XNOR2")):
            continue
        a, b = connections.values()
        (source_a, inv_a), (source_b, inv_b) = trace(a), trace(b)
        for macro_net, other, flip in ((source_a, source_b, inv_a ^ inv_b), (source_b, source_a, inv_a ^ inv_b)):
            entry = design.boundary.get(macro_net)
            if entry and entry[0] == "macro" and entry[1] not in pairs:
                other_entry = design.boundary.get(other)
                if other_entry and other_entry[0] == "macro":
                    continue
                pairs[entry[1]] = (other, flip)
    return pairs


def simulate(design, stimulus):
    values = {}
    design.cells.simulate(values, stimulus)
    design.values = values
    return values


def signature(values, net):
    words = values.get(net)
    if words is None:
        return None
    return words.tobytes()


class Prover:
    """cec of a routed net against a synthesized net, on their cones down to the boundary."""

    def __init__(self, old, new, work):
        self.designs = {"o": old, "n": new}
        self.work = work
        self.count = 0
        self.cache = {}

    def cone(self, tag, net, lines, inputs, seen, subst=None):
        """BLIF lines of a net's cone; subst maps (tag, net) to another (tag, net) that stands in."""
        stack = [(tag, net, "")]
        while stack:
            tag, net, suffix = stack.pop()
            design = self.designs[tag]
            if (tag, net, suffix) in seen:
                continue
            seen.add((tag, net, suffix))
            name = quote(f"{tag}_{net}{suffix}")
            if subst and (tag, net) in subst and not suffix:
                other = subst[(tag, net)]
                if other[0] in ("and", "or"):
                    # the net itself, under another name, gated with a second net
                    _, (gate_tag, gate_net) = other
                    stack.append((tag, net, "__raw"))
                    stack.append((gate_tag, gate_net, ""))
                    rows = "11 1" if other[0] == "and" else "1- 1\n-1 1"
                    lines.append(f".names {quote(tag + '_' + net + '__raw')} {quote(gate_tag + '_' + gate_net)} {name}\n{rows}")
                else:
                    stack.append((other[0], other[1], ""))
                    lines.append(f".names {quote(other[0] + '_' + other[1])} {name}\n1 1")
                continue
            if net in design.boundary:
                kind, key, inverted = design.boundary[net]
                source = quote(f"{kind}:{key}")
                inputs.add(source)
                lines.append(f".names {source} {name}\n{'0' if inverted else '1'} 1")
                continue
            if net in ("1'b1", "1'b0", "1'bx"):
                lines.append(f".names {name}" + ("\n1" if net == "1'b1" else ""))
                continue
            gate = design.gate.get(net)
            if gate is None:
                lines.append(f".names {name}")
                continue
            _, out, connections, evaluate = gate
            if evaluate is None:
                stack.append((tag, connections[0], ""))
                lines.append(f".names {quote(tag + '_' + connections[0])} {name}\n1 1")
                continue
            pins = sorted(connections)
            for pin in pins:
                stack.append((tag, connections[pin], ""))
            table_key = (id(evaluate), tuple(pins))
            if table_key not in TABLES:
                TABLES[table_key] = (evaluate, eco_cone.table(evaluate, pins))
            rows = TABLES[table_key][1]
            lines.append(f".names {' '.join(quote(tag + '_' + connections[p]) for p in pins)} {name}"
                         + "".join(f"\n{row} 1" for row in rows))

    def write(self, path, tag, roots, inputs_all, lines, invert=False):
        with open(path, "w") as handle:
            handle.write(f".model cone\n.inputs {' '.join(sorted(inputs_all))}\n")
            handle.write(f".outputs {' '.join(f'out{i}' for i in range(len(roots)))}\n")
            handle.write("\n".join(lines) + "\n")
            for index, root in enumerate(roots):
                handle.write(f".names {quote(root)} out{index}\n{'0' if invert else '1'} 1\n")
            handle.write(".end\n")

    def check(self, pairs, split=True):
        """Indexes of pairs (old net, new net) that cec finds unequal; [] when all are equal.

        Without split, every pair of an unequal check is returned."""
        self.count += 1
        old_lines, new_lines, inputs, seen = [], [], set(), set()
        for old_net, new_net in pairs:
            self.cone("o", old_net, old_lines, inputs, seen)
            self.cone("n", new_net, new_lines, inputs, seen)
        files = []
        for tag, lines, roots in (("o", old_lines, [f"o_{p[0]}" for p in pairs]),
                                  ("n", new_lines, [f"n_{p[1]}" for p in pairs])):
            path = f"{self.work}/cec{self.count}_{tag}.blif"
            self.write(path, tag, roots, inputs, lines)
            files.append(path)
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 900 -C 1000000 {files[0]} {files[1]}"],
                                capture_output=True, text=True, timeout=1800)
        text = result.stdout + result.stderr
        for path in files:
            os.remove(path)
        if "Networks are equivalent" in text:
            return []
        if "NOT EQUIVALENT" in text:
            if len(pairs) == 1 or not split:
                return list(range(len(pairs)))
            half = len(pairs) // 2
            left = self.check(pairs[:half])
            right = self.check(pairs[half:])
            return left + [half + i for i in right]
        raise SystemExit(f"eco_rectify: cec ended without an answer:\n{text[-800:]}")

    def complement(self, old_net, new_net):
        """True when the routed net is the complement of the synthesized net, by cec."""
        key = (old_net, new_net, "complement")
        if key in self.cache:
            return self.cache[key]
        self.count += 1
        old_lines, new_lines, inputs = [], [], set()
        self.cone("o", old_net, old_lines, inputs, set())
        self.cone("n", new_net, new_lines, inputs, set())
        files = []
        for tag, lines, root, invert in (("o", old_lines, f"o_{old_net}", True), ("n", new_lines, f"n_{new_net}", False)):
            path = f"{self.work}/inv{self.count}_{tag}.blif"
            self.write(path, tag, [root], inputs, lines, invert)
            files.append(path)
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 900 -C 1000000 {files[0]} {files[1]}"],
                                capture_output=True, text=True, timeout=1800)
        text = result.stdout + result.stderr
        for path in files:
            os.remove(path)
        if "Networks are equivalent" in text:
            self.cache[key] = True
        elif "NOT EQUIVALENT" in text:
            self.cache[key] = False
        else:
            raise SystemExit(f"eco_rectify: cec ended without an answer:\n{text[-800:]}")
        return self.cache[key]

    def equal_substituted(self, old_net, new_net, subst):
        """cec of the routed net, with nets substituted in its cone, against the synthesized net."""
        self.count += 1
        old_lines, new_lines, inputs, seen = [], [], set(), set()
        self.cone("o", old_net, old_lines, inputs, seen, subst)
        self.cone("n", new_net, new_lines, inputs, set())
        files = []
        for tag, lines, root in (("o", old_lines, f"o_{old_net}"), ("n", new_lines, f"n_{new_net}")):
            path = f"{self.work}/sub{self.count}_{tag}.blif"
            self.write(path, tag, [root], inputs, lines)
            files.append(path)
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 900 -C 1000000 {files[0]} {files[1]}"],
                                capture_output=True, text=True, timeout=1800)
        text = result.stdout + result.stderr
        for path in files:
            os.remove(path)
        if "Networks are equivalent" in text:
            return True
        if "NOT EQUIVALENT" in text or "combinational loop" in text:
            return False
        raise SystemExit(f"eco_rectify: cec ended without an answer:\n{text[-800:]}")

    def equal(self, old_net, new_net):
        key = (old_net, new_net)
        if key not in self.cache:
            self.cache[key] = not self.check([key])
        return self.cache[key]


LIKE_PINS = {}
RESUB_DEPTH = 6
RESUB_CANDIDATES = 30
RESUB_TRIES = 2
RESUB_REACH = 8
RESUB_GATES = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R"}


def truth(evaluate, pins):
    """Truth table of a cell function as a tuple, bit k of the row index being pins[k]."""
    rows = []
    for combination in range(2 ** len(pins)):
        values = {pin: (eco_cone.ONES if (combination >> k) & 1 else np.uint64(0)) for k, pin in enumerate(pins)}
        rows.append(int(np.uint64(evaluate(values)) & np.uint64(1)))
    return tuple(rows)


def like_pins(old_evaluate, old_fn, new_evaluate, new_fn):
    """Every pairing of the routed cell's pins with the synthesized cell's under which their
    functions are equal (swaps of like pins), as dicts old pin -> new pin."""
    import itertools
    old_pins, new_pins = old_fn[2], new_fn[2]
    key = (old_fn[1], old_pins, new_fn[1], new_pins)
    if key not in LIKE_PINS:
        old_table = truth(old_evaluate, old_pins)
        new_table = truth(new_evaluate, new_pins)
        found = []
        count = len(old_pins)
        if sorted(old_table) == sorted(new_table) and count <= 7:
            for order in itertools.permutations(range(count)):
                # old pin k takes the value of new pin order[k]
                if all(old_table[sum(((row >> order[k]) & 1) << k for k in range(count))] == new_table[row]
                       for row in range(2 ** count)):
                    found.append({old_pins[k]: new_pins[order[k]] for k in range(count)})
        LIKE_PINS[key] = (old_evaluate, new_evaluate, found)
    return LIKE_PINS[key][2]


class Rectifier:
    def __init__(self, old, new, prover, prefix):
        self.old = old
        self.new = new
        self.prover = prover
        self.prefix = prefix
        self.index = collections.defaultdict(list)
        for net, words in old.values.items():
            if net.startswith("1'b"):
                continue
            self.index[words.tobytes()].append(net)
        self.memo = {}
        self.matrices = {}
        self.positions = {}
        self.resubs = 0
        self.resubstitute = False
        self.complements = False
        # Results: nodes of the patch
        self.nodes = []  # each: dict(kind=template|copy|boundary, ...)
        self.sink_source = {}  # sink key -> source

    def equal_old(self, new_net, hint):
        """A routed net proved equal to the synthesized net, or None."""
        words = self.new.values.get(new_net)
        if words is None:
            return None
        candidates = list(self.index.get(words.tobytes(), []))
        # An input port's own net comes last: the patch's loads on it would be buffered ahead of
        # every path from that port (the reset's, for one), where a net of its buffer tree serves.
        candidates.sort(key=lambda net: self.old.boundary.get(net, ("",))[0] == "port")
        if hint in candidates:
            candidates.remove(hint)
            candidates.insert(0, hint)
        else:
            # Prefer a net driven as the synthesized one is: a register output for a register
            entry = self.new.boundary.get(new_net)
            if entry:
                old_entry = self.old.by_boundary.get(entry[:2])
                if old_entry and old_entry[1] == entry[2] and old_entry[0] in candidates:
                    candidates.remove(old_entry[0])
                    candidates.insert(0, old_entry[0])
        for candidate in candidates[:4]:
            if self.prover.equal(candidate, new_net):
                return candidate
        return None

    def complement_old(self, new_net):
        """A routed net proved to be the complement of the synthesized net, or None."""
        words = self.new.values.get(new_net)
        if words is None:
            return None
        for candidate in self.index.get((~words).tobytes(), [])[:4]:
            if self.prover.complement(candidate, new_net):
                return candidate
        return None

    def build(self, new_net, old_net):
        """A source for the synthesized net's function: ('old', net) or ('node', index)."""
        key = (new_net, old_net)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = None  # loop guard
        result = self._build(new_net, old_net)
        self.memo[key] = result
        return result

    def _build(self, new_net, old_net):
        same = self.equal_old(new_net, old_net)
        if same is not None:
            return ("old", same)
        if old_net is None and self.complements:
            other = self.complement_old(new_net)
            if other is not None:
                return self.node("invert", source=("old", other))
        new_fn = self.new.function(new_net)
        if old_net is not None and old_net not in self.old.boundary:
            old_fn = self.old.function(old_net)
            old_gate = self.old.gate.get(old_net)
            # A buffer of the routed netlist (repair or hold) stays, in front of the new function
            if old_fn is not None and self.old.is_buffer(old_net) and not self.new.is_buffer(new_net):
                inner = self.build(new_net, old_gate[2][old_fn[2][0]])
                return self.node("template", old=old_net, inputs={old_fn[2][0]: inner})
            if (old_fn is not None and new_fn is not None and len(old_fn[2]) == len(new_fn[2])
                    and len(self.old.outputs_of[old_gate[0]]) == 1):
                new_gate = self.new.gate[new_net]
                best = None
                for mapping in like_pins(old_gate[3], old_fn, new_gate[3], new_fn):
                    score = sum(1 for old_pin, new_pin in mapping.items()
                                if signature(self.old.values, old_gate[2][old_pin])
                                == signature(self.new.values, new_gate[2][new_pin]))
                    if best is None or score > best[0]:
                        best = (score, mapping)
                if best is not None:
                    inputs = {}
                    for old_pin, new_pin in best[1].items():
                        inputs[old_pin] = self.build(new_gate[2][new_pin], old_gate[2][old_pin])
                    return self.node("template", old=old_net, inputs=inputs)
        if new_fn is not None and self.new.is_buffer(new_net):
            gate = self.new.gate[new_net]
            return self.build(gate[2][new_fn[2][0]], old_net)
        if old_net is not None and old_net not in self.old.boundary and self.resubstitute:
            found = self.resub(new_net, old_net)
            if found is not None:
                return found
        return self.copy_new(new_net)

    def matrix(self, design):
        if design.tag not in self.matrices:
            nets = [n for n, w in design.values.items() if not n.startswith("1'b") and np.ndim(w) == 1]
            self.matrices[design.tag] = (nets, np.stack([design.values[n] for n in nets]))
            self.positions[design.tag] = {n: i for i, n in enumerate(nets)}
        return self.matrices[design.tag]

    def cone_nets(self, design, net, limit):
        """Nets of a net's fan-in cone within limit levels, the net left out."""
        depth = {net: 0}
        frontier = collections.deque([net])
        while frontier:
            current = frontier.popleft()
            if depth[current] >= limit or current in design.boundary:
                continue
            gate = design.gate.get(current)
            if gate is None:
                continue
            for source in (gate[2].values() if isinstance(gate[2], dict) else gate[2]):
                if not source.startswith("1'b") and source not in depth:
                    depth[source] = depth[current] + 1
                    frontier.append(source)
        depth.pop(net)
        return depth

    def search(self, design, allowed, need1, need0):
        """Nets among allowed whose values are 1 on need1 and 0 on need0, nearest first."""
        nets, matrix = self.matrix(design)
        position = self.positions[design.tag]
        rows = [position[n] for n in sorted(allowed, key=allowed.get) if n in position]
        if not rows:
            return []
        sub = matrix[rows]
        hits = np.nonzero(((sub & need1) == need1).all(axis=1) & ((sub & need0) == 0).all(axis=1))[0]
        return [nets[rows[i]] for i in hits[:RESUB_TRIES]]

    def resub(self, new_net, old_net):
        """Re-drive one net x in the routed net's cone so that the routed net takes the
        synthesized net's function: x takes a routed or synthesized net m, found on the patterns
        and proved by cec, and the cells between x and the routed net are kept as templates."""
        old, new = self.old, self.new
        target = new.values.get(new_net)
        if target is None or old_net not in old.values:
            return None
        depth = {old_net: 0}
        frontier = collections.deque([old_net])
        while frontier:
            net = frontier.popleft()
            if depth[net] >= RESUB_DEPTH or net in old.boundary:
                continue
            gate = old.gate.get(net)
            if gate is None or gate[3] is None or len(old.outputs_of[gate[0]]) != 1:
                continue
            for source in gate[2].values():
                if not source.startswith("1'b") and source not in depth:
                    depth[source] = depth[net] + 1
                    frontier.append(source)
        cone_gates = sorted((old.gate[n] for n in depth if n not in old.boundary and n in old.gate
                             and old.gate[n][3] is not None and len(old.outputs_of[old.gate[n][0]]) == 1),
                            key=lambda g: old.order[g[1]])
        zeros = np.zeros(WORDS, np.uint64)
        ones = np.full(WORDS, eco_cone.ONES)
        candidates = sorted((d, n) for n, d in depth.items() if n != old_net)[:RESUB_CANDIDATES]
        old_near = self.cone_nets(old, old_net, RESUB_REACH)
        new_near = self.cone_nets(new, new_net, RESUB_REACH)
        for _, x in candidates:
            results = []
            for forced in (zeros, ones):
                values = {x: forced}
                affected = {x}
                for name, out, connections, evaluate in cone_gates:
                    if out == x or not any(src in affected for src in connections.values()):
                        continue
                    values[out] = evaluate({p: values.get(b, old.values.get(b, zeros)) for p, b in connections.items()})
                    affected.add(out)
                if old_net not in affected:
                    break
                results.append(values[old_net])
            if len(results) != 2:
                continue
            ok0 = ~(results[0] ^ target)
            ok1 = ~(results[1] ^ target)
            if not np.all((ok0 | ok1) == eco_cone.ONES):
                continue
            must1 = ok1 & ~ok0
            must0 = ok0 & ~ok1
            found = None
            for design in (old, new):
                allowed = old_near if design is old else new_near
                for m in self.search(design, allowed, must1, must0):
                    if design is old and (m == x or m in affected
                                          or (m not in old.boundary and old.order.get(m, 1 << 30) > old.order.get(x, -1))):
                        continue
                    if self.prover.equal_substituted(old_net, new_net, {("o", x): (design.tag, m)}):
                        found = (design, m)
                        break
                if found:
                    break
            gate_kind = None
            if found is None:
                # x gated by one more net g: x AND g, or x OR g
                x_words = old.values[x]
                for kind, precondition, need1, need0 in (
                        ("and", (must1 & ~x_words), must1, must0 & x_words),
                        ("or", (must0 & x_words), must1 & ~x_words, must0)):
                    if precondition.any():
                        continue
                    for design in (old, new):
                        allowed = old_near if design is old else new_near
                        for g in self.search(design, allowed, need1, need0):
                            if design is old and (g == x or g in affected or (
                                    g not in old.boundary and old.order.get(g, 1 << 30) > old.order.get(x, -1))):
                                continue
                            if self.prover.equal_substituted(old_net, new_net, {("o", x): (kind, (design.tag, g))}):
                                found = (design, g)
                                gate_kind = kind
                                break
                        if found:
                            break
                    if found:
                        break
            if found is None:
                continue
            design, m = found
            self.resubs += 1
            source = ("old", m) if design is old else self.build(m, None if gate_kind else x)
            if gate_kind:
                source = self.node("gate", master=RESUB_GATES[gate_kind], inputs={"A": ("old", x), "B": source})
            memo = {}

            def rewrite(net):
                if net == x:
                    return source
                if net not in memo:
                    gate = old.gate[net]
                    inputs = {pin: (rewrite(src) if src in affected else ("old", src))
                              for pin, src in gate[2].items()}
                    memo[net] = self.node("template", old=net, inputs=inputs)
                return memo[net]
            return rewrite(old_net)
        return None

    def copy_new(self, new_net):
        """A copy of the synthesized cell that drives new_net."""
        if new_net in self.new.boundary:
            kind, key, inverted = self.new.boundary[new_net]
            old_entry = self.old.by_boundary.get((kind, key))
            if old_entry is None:
                raise SystemExit(f"eco_rectify: {kind} {key} of the synthesized netlist is not in the routed one")
            old_bit, old_inverted = old_entry
            if old_inverted == inverted:
                return ("old", old_bit)
            return self.node("invert", source=("old", old_bit))
        if new_net.startswith("1'b"):
            return self.node("tie", value=new_net)
        gate = self.new.gate.get(new_net)
        if gate is None:
            raise SystemExit(f"eco_rectify: synthesized net {new_net} has no driver")
        name, out, connections, evaluate = gate
        if evaluate is None:
            return self.build(connections[0], None)
        inputs = {pin: self.build(net, None) for pin, net in connections.items()}
        pin = next(p for p, bits in self.new.pins[name].items() if bits == [new_net])
        return self.node("copy", instance=name, master=self.new.master[name], pin=pin, inputs=inputs,
                         new=new_net)

    def node(self, kind, **fields):
        fields["kind"] = kind
        self.nodes.append(fields)
        return ("node", len(self.nodes) - 1)


def sink_pins(design):
    """Sink key -> (instance, pin) in the netlist, for registers, gates and macro inputs."""
    pins = {}
    for master, name, connections in design.netlist["cells"]:
        info = design.liberty.get(master)
        if info is None:
            for pin, bits in connections.items():
                for index, bit in enumerate(reversed(bits)):
                    key = f"{name}/{pin}[{index}]" if len(bits) > 1 else f"{name}/{pin}"
                    pins[f"macro {key}"] = (name, pin, index if len(bits) > 1 else None)
            continue
        if info["sequential"]:
            if master.startswith("ICG"):
                pins[f"gate {name}"] = (name, "ENA", None)
            elif "D" in connections:
                pins[f"register {eco_cone.register_source(name)}"] = (name, "D", None)
    return pins


def emit(rect, changed, args):
    """Decide in place or copy for every template node, and write the edits."""
    old, new = rect.old, rect.new
    nodes = rect.nodes
    # Loads that want each template node's new function: sinks and other nodes' inputs
    node_of_old = collections.defaultdict(set)
    for index, node in enumerate(nodes):
        if node["kind"] == "template":
            node_of_old[node["old"]].add(index)
    # A template node of an old net that two different functions are wanted of is copied
    sink_pin = sink_pins(old)
    demands = []  # (source, instance, pin, old net)
    for key, source in rect.sink_source.items():
        instance, pin, bit = sink_pin[key]
        net = old.sinks_net[key]
        demands.append((source, instance, pin, net))
    for index, node in enumerate(nodes):
        if node["kind"] == "template":
            gate = old.gate[node["old"]]
            for pin, source in node["inputs"].items():
                demands.append((source, ("node", index), pin, gate[2][pin]))
    # In place: a template node whose old net is wanted only with this node's function by
    # every load that remains. Decide from the sinks backwards.
    in_place = {}
    order = sorted((i for i, n in enumerate(nodes) if n["kind"] == "template"), reverse=True)
    # nodes are created children first, so reverse creation order is sinks first
    demand_by_net = collections.defaultdict(list)
    for source, holder, pin, net in demands:
        demand_by_net[net].append((source, holder, pin))

    def holder_keeps_old(holder):
        # a load cell that stays with its old function (not a node, or a node copied)
        if isinstance(holder, tuple) and holder[0] == "node":
            return not in_place.get(holder[1], False)
        return False

    for index in order:
        node = nodes[index]
        net = node["old"]
        if len(node_of_old[net]) > 1:
            in_place[index] = False
            continue
        demanded = {}
        for source, holder, pin in demand_by_net[net]:
            demanded[(holder, pin)] = source
        ok = True
        for instance, pin in old.loads[net]:
            holder = instance
            # the load is the instance of a template node of this instance's output?
            entry = None
            for candidate in (("node", i) for out in old.outputs_of.get(instance, [])
                              for i in node_of_old.get(out, ())):
                if (candidate, pin) in demanded:
                    entry = candidate
                    break
            if entry is not None:
                if holder_keeps_old(entry):
                    ok = False  # the original cell stays and reads the old function
                if demanded[(entry, pin)] != ("node", index):
                    ok = False
                continue
            if (instance, pin) in demanded and demanded[(instance, pin)] == ("node", index):
                continue
            ok = False
        if old.port_loads.get(net):
            ok = False
        in_place[index] = ok

    # Net names
    names = {}
    counter = [0]

    def fresh():
        counter[0] += 1
        return f"{args.prefix}_n{counter[0]}"

    def net_of(source):
        kind, value = source
        if kind == "old":
            return value
        node = nodes[value]
        if node["kind"] == "template" and in_place[value]:
            return node["old"]
        if value not in names:
            names[value] = fresh()
        return names[value]

    cells = []
    rewires = []
    for index, node in enumerate(nodes):
        kind = node["kind"]
        if kind == "template":
            gate = old.gate[node["old"]]
            instance = gate[0]
            out_pin = next(p for p, bits in old.pins[instance].items() if bits == [node["old"]])
            if in_place[index]:
                for pin, source in node["inputs"].items():
                    target = net_of(source)
                    if target != gate[2][pin]:
                        rewires.append([instance, pin, target])
            else:
                connections = {pin: net_of(source) for pin, source in node["inputs"].items()}
                for pin, bits in old.pins[instance].items():
                    if pin not in connections and pin != out_pin and bits:
                        connections[pin] = bits[0]
                connections[out_pin] = net_of(("node", index))
                cells.append([f"{args.prefix}_{len(cells)}", old.master[instance], connections])
        elif kind == "copy":
            connections = {pin: net_of(source) for pin, source in node["inputs"].items()}
            connections[node["pin"]] = net_of(("node", index))
            cells.append([f"{args.prefix}_{len(cells)}", node["master"], connections])
        elif kind == "gate":
            connections = {pin: net_of(source) for pin, source in node["inputs"].items()}
            connections["Y"] = net_of(("node", index))
            cells.append([f"{args.prefix}_{len(cells)}", node["master"], connections])
        elif kind == "invert":
            cells.append([f"{args.prefix}_{len(cells)}", "INVx1_ASAP7_75t_R",
                          {"A": net_of(node["source"]), "Y": net_of(("node", index))}])
        elif kind == "tie":
            master = "TIEHIx1_ASAP7_75t_R" if node["value"] == "1'b1" else "TIELOx1_ASAP7_75t_R"
            pin = "H" if node["value"] == "1'b1" else "L"
            cells.append([f"{args.prefix}_{len(cells)}", master, {pin: net_of(("node", index))}])
    # Sinks and the loads of copied template nodes
    for key, source in rect.sink_source.items():
        instance, pin, bit = sink_pin[key]
        target = net_of(source)
        if target != old.sinks_net[key]:
            rewires.append([instance, pin if bit is None else f"{pin}[{bit}]", target])
    new_nets = sorted(set(names.values()))
    return cells, rewires, new_nets, in_place


def patched_netlist(old, cells, rewires):
    """Connections of the patched routed netlist: instance -> master, pins."""
    instances = {name: (old.master[name], {p: list(b) for p, b in old.pins[name].items()})
                 for name in old.master}
    for name, master, connections in cells:
        instances[name] = (master, {p: [n] for p, n in connections.items()})
    for instance, pin, net in rewires:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match and match.group(1) in instances[instance][1]:
            bits = instances[instance][1][match.group(1)]
            bits[len(bits) - 1 - int(match.group(2))] = net
        else:
            instances[instance][1][pin] = [net]
    return instances


def unloaded_outputs(instances, liberty):
    """Output nets that drive nothing in a netlist."""
    loads = set()
    outputs = set()
    for name, (master, pins) in instances.items():
        info = liberty.get(master)
        for pin, bits in pins.items():
            if info is not None and info["pins"].get(pin, ("",))[0] == "output":
                outputs.update(bits)
            else:
                loads.update(bits)
    return outputs - loads


def sweep(instances, liberty, keep_nets):
    """Remove cells whose outputs drive nothing, until none is left."""
    removed = []
    while True:
        loads = collections.Counter()
        for name, (master, pins) in instances.items():
            info = liberty.get(master)
            for pin, bits in pins.items():
                if info is not None and info["pins"].get(pin, ("",))[0] == "output":
                    continue
                for bit in bits:
                    loads[bit] += 1
        dead = []
        for name, (master, pins) in instances.items():
            info = liberty.get(master)
            if info is None or info["sequential"]:
                continue
            outputs = [bits[0] for pin, bits in pins.items() if info["pins"].get(pin, ("",))[0] == "output"]
            if outputs and all(loads[net] == 0 and net not in keep_nets for net in outputs):
                dead.append(name)
        if not dead:
            return removed
        for name in dead:
            del instances[name]
        removed += dead


def write_verilog(path, old, instances, top):
    netlist = old.netlist
    nets = set()
    for master, pins in instances.values():
        for bits in pins.values():
            nets.update(bits)
    ports = set(netlist["ports"]["input"]) | set(netlist["ports"]["output"])
    port_bits = set()
    for port in ports:
        port_bits.update(eco_cone.expand(port, netlist["widths"]))

    def ref(bit):
        if bit.startswith("1'b"):
            return bit
        match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
        if bit in port_bits and match and match.group(1) in ports:
            return f"{escape(match.group(1))}[{match.group(2)}]"
        return escape(bit)

    def escape(name):
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
            return name
        return f"\\{name} "

    with open(path, "w") as handle:
        handle.write("// Written by scripts/eco_rectify.py: the routed netlist with the ECO patch\n")
        handle.write(f"module {top} (")
        handle.write(", ".join(escape(p) for p in netlist["ports"]["input"] + netlist["ports"]["output"]))
        handle.write(");\n")
        for kind in ("input", "output"):
            for port in netlist["ports"][kind]:
                low, high = netlist["widths"][port]
                width = f"[{high}:{low}] " if (low, high) != (0, 0) or f"{port}[0]" in port_bits else ""
                handle.write(f"  {kind} {width}{escape(port)};\n")
        for net in sorted(nets - port_bits):
            if not net.startswith("1'b"):
                handle.write(f"  wire {escape(net)};\n")
        for left, right in netlist["assigns"]:
            for out, source in zip(left, right):
                handle.write(f"  assign {ref(out)} = {ref(source)};\n")
        for name, (master, pins) in sorted(instances.items()):
            connections = []
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections.append(f".{pin}({ref(bits[0])})")
                else:
                    connections.append(f".{pin}({{{', '.join(ref(b) for b in bits)}}})")
            handle.write(f"  {master} {escape(name)} ({', '.join(connections)});\n")
        handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--tcl", required=True, help="patch table for the layout ECO")
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True, help="patched routed netlist, for checks")
    parser.add_argument("--work", required=True)
    parser.add_argument("--resubstitute", action="store_true",
                        help="where the routed and synthesized cells differ, try to re-drive one net of the routed cone")
    parser.add_argument("--complements", action="store_true",
                        help="read a routed net through an inverter where it is the complement of the synthesized one")
    parser.add_argument("--ignore-sink", action="append", default=[],
                        help="sinks that scan insertion made, as a regular expression (scan outputs)")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    macros = {}
    for spec in args.macro:
        master, pins = spec.split(":", 1)
        macros[master] = {p.split("=")[0]: p.split("=")[1] for p in pins.split(",")}
    progress("reading the netlists and the cells")
    masters = {"INVx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"}
    for path in (args.old, args.new):
        with open(path) as handle:
            masters |= set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", handle.read(), re.M))
    liberty = eco_cone.read_liberty(args.liberty, masters)
    old = Design(args.old, liberty, macros, "o")
    new = Design(args.new, liberty, macros, "n")
    old.sinks_net = old.cells.sinks
    new.sinks_net = new.cells.sinks
    progress(f"routed: {len(old.master)} cells, synthesized: {len(new.master)} cells")

    # Stimulus, with the compared macro bits following their words in half the patterns
    stimulus = Stimulus(args.seed)
    simulate(old, stimulus)
    pairs = compare_pairs(old)
    progress(f"{len(pairs)} macro bits read by a compare")
    groups = {}
    for key, (net, flip) in pairs.items():
        group = key.split("/")[0]
        if group not in groups:
            generator = eco_cone.Stimulus.generator(args.seed, "follow", group)
            bits = generator.random((WORDS, 64)) < 0.5
            weights = np.uint64(1) << np.arange(64, dtype=np.uint64)
            groups[group] = (bits.astype(np.uint64) * weights).sum(axis=1, dtype=np.uint64)
        mask = groups[group]
        follow = old.values[net] ^ (np.full(WORDS, eco_cone.ONES) if flip else np.zeros(WORDS, np.uint64))
        base = eco_cone.Stimulus.macro(stimulus, key)
        stimulus.forced[key] = (follow & mask) | (base & ~mask)
    simulate(old, stimulus)
    simulate(new, stimulus)

    ignored = [re.compile(pattern) for pattern in args.ignore_sink]
    shared = sorted(key for key in set(old.sinks_net) & set(new.sinks_net)
                    if not any(pattern.fullmatch(key) for pattern in ignored))
    only = sorted(key for key in set(old.sinks_net) ^ set(new.sinks_net)
                  if not any(pattern.fullmatch(key) for pattern in ignored))
    if only:
        raise SystemExit(f"eco_rectify: sinks in one netlist only: {only[:10]}")
    changed = [key for key in shared
               if signature(old.values, old.sinks_net[key]) != signature(new.values, new.sinks_net[key])]
    progress(f"{len(shared)} sinks, {len(changed)} changed on the patterns")

    baseline_unloaded = unloaded_outputs(patched_netlist(old, [], []), liberty)
    progress(f"{len(baseline_unloaded)} outputs of the routed netlist drive nothing before the patch")
    prover = Prover(old, new, args.work)
    rect = Rectifier(old, new, prover, args.prefix)
    rect.resubstitute = args.resubstitute
    rect.complements = args.complements
    report = {"rounds": []}
    for round_number in range(1, args.rounds + 1):
        for count, key in enumerate(changed):
            if key not in rect.sink_source:
                rect.sink_source[key] = rect.build(new.sinks_net[key], old.sinks_net[key])
            if count % 200 == 199:
                progress(f"round {round_number}: {count + 1} of {len(changed)} sinks, {len(rect.nodes)} nodes, "
                         f"{prover.count} proofs, {rect.resubs} resubstitutions")
        progress(f"round {round_number}: {len(rect.sink_source)} sinks walked, {len(rect.nodes)} nodes, "
                 f"{prover.count} proofs, {rect.resubs} resubstitutions")
        cells, rewires, new_nets, in_place = emit(rect, changed, args)
        with open(f"{args.work}/nodes_round{round_number}.json", "w") as handle:
            json.dump([{k: (v if k != "inputs" else {p: list(x) for p, x in v.items()}) for k, v in n.items()
                        if k != "source"} for n in rect.nodes], handle, indent=0)
        instances = patched_netlist(old, cells, rewires)
        port_nets = set(old.port_loads)
        removed = sweep(instances, liberty, port_nets | baseline_unloaded)
        write_verilog(args.netlist, old, instances, args.top)
        # Check every sink of the patched netlist against the synthesized one by cec
        patched = Design(args.netlist, liberty, macros, "o")
        patched.sinks_net = patched.cells.sinks
        checker = Prover(patched, new, args.work)
        bad = []
        if checker.check([(patched.sinks_net[k], new.sinks_net[k]) for k in shared], split=False):
            # Check the sinks group by group (a register array, a macro pin), and walk every sink
            # of an unequal group: a sink that is equal needs no change and the walk finds it so.
            groups = collections.defaultdict(list)
            for key in shared:
                groups[re.sub(r"\[\d+\]", "[]", key)].append(key)
            for group, keys in sorted(groups.items()):
                if checker.check([(patched.sinks_net[k], new.sinks_net[k]) for k in keys], split=False):
                    bad += keys
            if not bad:
                raise SystemExit("eco_rectify: the whole check is unequal and no group of sinks is")
        report["rounds"].append({"walked": len(rect.sink_source), "nodes": len(rect.nodes),
                                 "cells": len(cells), "rewires": len(rewires), "removed": len(removed),
                                 "unequal": len(bad), "unequal_sinks": bad[:40]})
        progress(f"round {round_number}: {len(cells)} cells added, {len(rewires)} pins rewired, "
                 f"{len(removed)} cells removed, {len(bad)} sinks unequal by cec")
        if not bad:
            break
        fresh = [k for k in bad if k not in rect.sink_source]
        if not fresh:
            raise SystemExit(f"eco_rectify: sinks still unequal after their walk: {bad[:10]}")
        changed = sorted(set(changed) | set(fresh))
    else:
        raise SystemExit("eco_rectify: sinks still unequal after the last round")

    templates = [n for n in rect.nodes if n["kind"] == "template"]
    report.update({
        "sinks": len(shared), "changed_sinks": sorted(rect.sink_source),
        "cells_added": [[c[0], c[1]] for c in cells], "pins_rewired": rewires,
        "cells_removed": sorted(removed), "nodes": len(rect.nodes),
        "templates_in_place": sum(1 for i, n in enumerate(rect.nodes) if n["kind"] == "template" and in_place[i]),
        "templates": len(templates), "proofs": prover.count,
    })
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    touched = set(new_nets)
    for instance, pin, net in rewires:
        touched.add(net)
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match and match.group(1) in old.pins[instance]:
            bits = old.pins[instance][match.group(1)]
            touched.add(bits[len(bits) - 1 - int(match.group(2))])
        else:
            touched.add(old.pins[instance][pin][0])
    for name in removed:
        for bits in old.pins.get(name, {}).values():
            touched.update(bits)
    with open(args.tcl, "w") as handle:
        handle.write("# Written by scripts/eco_rectify.py from the routed and the synthesized netlists; do not edit\n")
        handle.write(f"set eco_prefix {args.prefix}\n")
        handle.write("set eco_nets {\n" + "".join(f"    {{{n}}}\n" for n in new_nets) + "}\n")
        handle.write("set eco_cells {\n")
        for name, master, connections in cells:
            handle.write(f"    {{{name} {master} {{{' '.join(f'{p} {{{n}}}' for p, n in connections.items())}}}}}\n")
        handle.write("}\nset eco_rewires {\n")
        for instance, pin, net in rewires:
            handle.write(f"    {{{{{instance}}} {pin} {{{net}}}}}\n")
        handle.write("}\nset eco_removes {\n" + "".join(f"    {{{n}}}\n" for n in sorted(removed)) + "}\n")
        handle.write("set eco_moves {}\n")
        handle.write("set eco_touched {\n" + "".join(f"    {{{n}}}\n" for n in sorted(touched)
                                                    if not n.startswith("1'b")) + "}\n")
    progress(f"patch: {len(cells)} cells added, {len(rewires)} pins rewired, {len(removed)} cells removed, "
             f"{len(touched)} nets touched, {prover.count + checker.count} cec runs")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Check that a changed partition's abstract keeps the contract of the abstract it replaces.

The top is routed against the released abstract. A new abstract keeps that routing legal when
its size and pins are the same, every obstruction on the layers below the open one is the same,
and its obstructions on the open layer (the partition's own wires there, grown by a margin) lie
inside the released ones, since the top's wires keep their spacing from those.
"""

import argparse
import re
import sys


def parse(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"abstract_contract: FAIL no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"abstract_contract: FAIL no SIZE in {path}")
    pins = re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M)
    if not pins:
        sys.exit(f"abstract_contract: FAIL no PIN in {path}")
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obs:
        sys.exit(f"abstract_contract: FAIL no OBS in {path}")
    layers = {}
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[0] == "RECT" and layer is not None:
            x1, y1, x2, y2 = (round(float(w) * 1000) for w in words[1:5])
            layers[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            sys.exit(f"abstract_contract: FAIL unread obstruction line in {path}: {line.strip()}")
    return size.groups(), [(name, " ".join(pin.split())) for name, pin in pins], layers


def via_pads(tech_lef, def_text, layer):
    """Each via's rectangles on the layer (nm about its point): the library's and the DEF's own."""
    pads = {}
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", open(tech_lef).read(), re.S | re.M):
        current = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                x1, y1, x2, y2 = (round(float(w) * 1000) for w in words[1:5])
                pads.setdefault(name, []).append((x1, y1, x2, y2))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section.group(1) if section else "", re.M):
        if "VIARULE" in body and layer in body.split("LAYERS", 1)[-1].split("+")[0].split():
            pads[name] = None  # a generated via of a rule: read below
        for x1, y1, x2, y2 in re.findall(rf"RECT {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            pads.setdefault(name, []).append((int(x1), int(y1), int(x2), int(y2)))
    return pads


def routed_metal(def_path, tech_lef, layer, half_width, use=None):
    """Rectangles (nm) of the signal nets' metal on the layer: wires at their width, and via pads.
    With use (CLOCK, say), only the nets of that use."""
    text = open(def_path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"abstract_contract: FAIL no NETS section in {def_path}")
    pads = via_pads(tech_lef, text, layer)
    body_text = section.group(1)
    if use:
        nets = re.findall(r"^\s*- \S+.*?;\s*$", body_text, re.S | re.M)
        body_text = "\n".join(net for net in nets if f"+ USE {use}" in net)
        if not body_text:
            sys.exit(f"abstract_contract: FAIL no nets of use {use} in {def_path}")
    statement = re.compile(r"(?:\+ ROUTED|NEW) (\S+)(.*?)(?=\+ ROUTED|NEW |;)", re.S)
    token = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|\( (\S+) (\S+)(?: \S+)? \)|(\S+)")
    shapes = []
    unknown = set()
    for wire_layer, body in statement.findall(body_text):
        last = None
        for r1, r2, r3, r4, x_text, y_text, word in token.findall(body):
            if r1:
                if wire_layer == layer and last is not None:
                    shapes.append((last[0] + int(r1), last[1] + int(r2), last[0] + int(r3), last[1] + int(r4)))
                continue
            if word:
                if word in pads and last is not None:
                    if pads[word] is None:
                        unknown.add(word)
                        continue
                    for x1, y1, x2, y2 in pads[word]:
                        shapes.append((last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                continue
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if wire_layer == layer:
                if last is not None and (x, y) != last:
                    shapes.append((min(x, last[0]) - half_width, min(y, last[1]) - half_width,
                                   max(x, last[0]) + half_width, max(y, last[1]) + half_width))
            last = (x, y)
    if unknown:
        sys.exit(f"abstract_contract: FAIL vias of a rule without shapes on {layer}: {sorted(unknown)[:5]}")
    return shapes


def subtract(rect, cutter):
    """Pieces of rect outside cutter."""
    x1, y1, x2, y2 = rect
    a1, b1, a2, b2 = cutter
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [rect]
    pieces = []
    if y1 < b1:
        pieces.append((x1, y1, x2, b1))
    if b2 < y2:
        pieces.append((x1, b2, x2, y2))
    lo, hi = max(y1, b1), min(y2, b2)
    if x1 < a1:
        pieces.append((x1, lo, a1, hi))
    if a2 < x2:
        pieces.append((a2, lo, x2, hi))
    return pieces


def uncovered(new, old, bucket=2000):
    """Parts of the new rectangles that no old rectangle covers (nm)."""
    grid = {}
    for index, (x1, y1, x2, y2) in enumerate(old):
        for bx in range(x1 // bucket, x2 // bucket + 1):
            for by in range(y1 // bucket, y2 // bucket + 1):
                grid.setdefault((bx, by), []).append(index)
    left = []
    for rect in new:
        x1, y1, x2, y2 = rect
        near = set()
        for bx in range(x1 // bucket, x2 // bucket + 1):
            for by in range(y1 // bucket, y2 // bucket + 1):
                near.update(grid.get((bx, by), ()))
        pieces = [rect]
        for index in near:
            pieces = [piece for p in pieces for piece in subtract(p, old[index])]
            if not pieces:
                break
        left.extend(pieces)
    return left


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="the abstract the top was routed against")
    parser.add_argument("changed", help="the changed partition's abstract")
    parser.add_argument("--open-layer", default="M6")
    parser.add_argument("--changed-def", help="the changed partition's routed DEF: its metal on the open "
                        "layer is compared, rather than its abstract's grown shapes")
    parser.add_argument("--tech-lef", help="technology LEF, for the vias' shapes (with --changed-def)")
    parser.add_argument("--half-width", type=int, default=16, help="nm, half the open layer's wire width")
    args = parser.parse_args()
    old_size, old_pins, old_layers = parse(args.released)
    new_size, new_pins, new_layers = parse(args.changed)
    failures = []
    if old_size != new_size:
        failures.append(f"size {new_size} against {old_size}")
    if [name for name, _ in old_pins] != [name for name, _ in new_pins]:
        failures.append("the pins' names or order differ")
    changed_pins = [name for (name, a), (_, b) in zip(old_pins, new_pins) if a != b]
    if changed_pins:
        failures.append(f"{len(changed_pins)} pins differ in shape or use, first {changed_pins[0]}")
    if sorted(old_layers) != sorted(new_layers):
        failures.append(f"obstruction layers {sorted(new_layers)} against {sorted(old_layers)}")
    for layer in sorted(set(old_layers) & set(new_layers)):
        if layer == args.open_layer:
            continue
        if sorted(old_layers[layer]) != sorted(new_layers[layer]):
            failures.append(f"{layer} obstructions differ")
    old_open = old_layers.get(args.open_layer, [])
    new_open = new_layers.get(args.open_layer, [])
    what = "shapes"
    if args.changed_def:
        if not args.tech_lef:
            sys.exit("abstract_contract: FAIL --changed-def needs --tech-lef")
        new_open = routed_metal(args.changed_def, args.tech_lef, args.open_layer, args.half_width)
        what = "pieces of metal"
    if not old_open or not new_open:
        failures.append(f"no {args.open_layer} obstructions to compare")
    left = uncovered(new_open, old_open)
    area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in left) / 1e6
    print(f"abstract_contract: {len(old_pins)} pins, size {' x '.join(new_size)} um, "
          f"{args.open_layer}: {len(new_open)} {what} against {len(old_open)} shapes, "
          f"{len(left)} pieces ({area:.3f} um2) outside the released obstructions")
    for x1, y1, x2, y2 in left[:5]:
        print(f"abstract_contract: outside: {x1 / 1000:.3f} {y1 / 1000:.3f} {x2 / 1000:.3f} {y2 / 1000:.3f}")
    if left:
        failures.append(f"{len(left)} pieces of {args.open_layer} lie where the top may route")
    if failures:
        for failure in failures:
            print(f"abstract_contract: FAIL {failure}")
        sys.exit(1)
    print(f"abstract_contract: PASS {args.changed} keeps the contract of {args.released}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Open one layer of a block abstract to the level above."""

import argparse
import re
import sys


def word_layers(name):
    """Layers of a via named like VIA56."""
    digits = re.match(r"VIA(\d)(\d)", name)
    return {f"M{digits.group(1)}", f"M{digits.group(2)}"} if digits else set()


def routed_shapes(def_path, layer, margin):
    """Rectangles (um) of the block's signal wiring and via pads on the layer."""
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"open_abstract: FAIL no UNITS in {def_path}")
    scale = float(units.group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"open_abstract: FAIL no NETS section in {def_path}")
    vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    pads = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", vias_section.group(1) if vias_section else "", re.M):
        for x1, y1, x2, y2 in re.findall(rf"RECT {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            pads.setdefault(name, []).append((int(x1), int(y1), int(x2), int(y2)))
    # Walk each routed statement, where "*" repeats the last coordinate
    shapes = []
    statement = re.compile(r"(?:\+ ROUTED|NEW) (\S+)(.*?)(?=\+ ROUTED|NEW |;)", re.S)
    token = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)|(\S+)")
    vias = 0
    for wire_layer, body in statement.findall(section.group(1)):
        last = None
        for x_text, y_text, word in token.findall(body):
            if word:
                if word in pads and last is not None:
                    for x1, y1, x2, y2 in pads[word]:
                        shapes.append((last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                    vias += 1
                elif word.startswith("VIA") and last is not None and layer in word_layers(word):
                    # A library via with no pad in the DEF gets a square round its point
                    shapes.append((last[0] - 90, last[1] - 90, last[0] + 90, last[1] + 90))
                    vias += 1
                continue
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if wire_layer == layer and last is not None and (x, y) != last:
                shapes.append((min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1])))
            last = (x, y)
    # Grow every shape by the margin, which covers a wire's half width and keeps the top's
    # wires clear of the partition's own (with exact shapes, the top's route stalled on a
    # partition pin, runs/top_07_spine_congestion.rst)
    pad = margin * scale
    return [((a - pad) / scale, (b - pad) / scale, (c + pad) / scale, (d + pad) / scale)
            for a, b, c, d in shapes], vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--margin", type=float, default=0.05, help="um added round each shape")
    args = parser.parse_args()
    lef = open(args.lef).read()
    if "  OBS" not in lef:
        sys.exit(f"open_abstract: FAIL no obstructions in {args.lef}")
    obstruction = re.compile(rf"(\n\s*LAYER {args.layer} ;\n)(\s*RECT [^;]*;\n)+")
    head, tail = lef.split("  OBS", 1)
    if len(obstruction.findall(tail)) != 1:
        sys.exit(f"open_abstract: FAIL expected one {args.layer} obstruction")
    rects, vias = routed_shapes(args.def_file, args.layer, args.margin)
    # Replace the layer's whole-block obstruction with the wiring's own shapes
    lines = "".join(f"     RECT {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;\n" for a, b, c, d in rects)
    tail = obstruction.sub(lambda m: m.group(1) + lines, tail, count=1)
    open(args.output, "w").write(head + "  OBS" + tail)
    print(f"open_abstract: {args.layer} opened, {len(rects)} shapes ({vias} vias)")


if __name__ == "__main__":
    main()

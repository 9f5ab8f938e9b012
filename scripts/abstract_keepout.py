#!/usr/bin/env python3
"""Write the area of a partition's open layer that its released abstract leaves to the top.

A layout ECO that routes the partition again must keep its wires on the open layer inside
the released abstract's obstructions there, since the top's wires run over the rest. This
writes the rest, the die less the released obstructions, as rectangles (database units) that
the layout ECO's script sets as routing obstructions for the time of its routes.
"""

import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from abstract_contract import parse, routed_metal  # noqa: E402


def complement(rects, width, height):
    """Rectangles of the die (0, 0, width, height) that no rectangle covers, by bands in y."""
    edges = sorted({0, height} | {y for r in rects for y in (r[1], r[3]) if 0 < y < height})
    bands = []
    for y1, y2 in zip(edges, edges[1:]):
        spans = sorted((r[0], r[2]) for r in rects if r[1] <= y1 and r[3] >= y2)
        free, x = [], 0
        for a, b in spans:
            if a > x:
                free.append((x, min(a, width)))
            x = max(x, b)
        if x < width:
            free.append((x, width))
        bands.append((y1, y2, [(a, b) for a, b in free if b > a]))
    # Join bands of the same free spans
    out = []
    open_rects = {}
    for y1, y2, free in bands:
        now = {}
        for span in free:
            start = open_rects.pop(span, y1)
            now[span] = start
        for (a, b), start in open_rects.items():
            out.append((a, start, b, y1))
        open_rects = now
    for (a, b), start in open_rects.items():
        out.append((a, start, b, height))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="the abstract the top was routed against")
    parser.add_argument("tcl", help="output: a Tcl list of keep-out rectangles")
    parser.add_argument("--open-layer", default="M6")
    parser.add_argument("--dbu", type=int, default=1000, help="database units per micron")
    parser.add_argument("--clock-def", help="the released partition's routed DEF: its clock nets' metal on the "
                        "layer, grown by --clock-space, is left out of the keep-out too, so that the clock wires, "
                        "routed at a wider spacing, keep clear of it")
    parser.add_argument("--clock-space", type=float, default=0.064, help="um, the clock wires' spacing")
    parser.add_argument("--tech-lef", help="technology LEF, for the vias' shapes (with --clock-def)")
    parser.add_argument("--strip", type=float, default=0.064,
                        help="um: rectangles are cut into strips no taller than this, so that the router "
                             "spaces wires from them as from narrow wires (default one M6 pitch)")
    args = parser.parse_args()
    size, _, layers = parse(args.released)
    rects = layers.get(args.open_layer)
    if not rects:
        sys.exit(f"abstract_keepout: FAIL no {args.open_layer} obstructions in {args.released}")
    scale = args.dbu / 1000
    rects = [tuple(round(v * scale) for v in r) for r in rects]
    if args.clock_def:
        if not args.tech_lef:
            sys.exit("abstract_keepout: FAIL --clock-def needs --tech-lef")
        space = round(args.clock_space * args.dbu)
        clock = routed_metal(args.clock_def, args.tech_lef, args.open_layer, 16, use="CLOCK")
        rects += [(round(a * scale) - space, round(b * scale) - space, round(c * scale) + space, round(d * scale) + space)
                  for a, b, c, d in clock]
        print(f"abstract_keepout: {len(clock)} pieces of clock metal on {args.open_layer} kept clear by {args.clock_space} um")
    width, height = (round(float(v) * args.dbu) for v in size)
    out = []
    strip = round(args.strip * args.dbu)
    for a, b, c, d in complement(rects, width, height):
        for y in range(b, d, strip):
            out.append((a, y, c, min(y + strip, d)))
    area = sum((c - a) * (d - b) for a, b, c, d in out) / args.dbu ** 2
    with open(args.tcl, "w") as handle:
        handle.write(f"# Written by scripts/abstract_keepout.py from {args.released}; do not edit\n")
        handle.write(f"set eco_keepout_layer {args.open_layer}\n")
        handle.write("set eco_keepout {\n")
        for a, b, c, d in out:
            handle.write(f"    {{{a} {b} {c} {d}}}\n")
        handle.write("}\n")
    print(f"abstract_keepout: {len(out)} rectangles, {area:.1f} um2 of {args.open_layer} "
          f"({100 * area * args.dbu ** 2 / (width * height):.1f}% of the die) kept out")


if __name__ == "__main__":
    main()

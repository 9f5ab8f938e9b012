#!/usr/bin/env python3
"""Drop split from a supply bump to one node of the top's grid."""

import argparse
import collections
import csv
import sys

# Sheet resistance (ohm per square) and via resistance (ohm per cut) of the sign-off extraction
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38,
         "M7": 0.401, "M8": 0.401, "M9": 0.401}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("current", help="NET.current.csv of the sign-off ir check")
    parser.add_argument("--node", required=True, help="LAYER,X,Y of the node to trace, as in the file")
    parser.add_argument("--drop-mv", type=float, required=True, help="drop at that node, from the report")
    parser.add_argument("--width", action="append", default=[], metavar="LAYER=UM",
                        help="strap width of a layer along the traced path")
    parser.add_argument("--lowest", default="M6", help="lowest layer of the path, the partition pins' layer")
    args = parser.parse_args()
    widths = {}
    for item in args.width:
        layer, value = item.split("=")
        widths[layer] = float(value)

    # Read every edge with its current
    print(f"ir_split: reading {args.current}", file=sys.stderr)
    inflow = collections.defaultdict(list)
    with open(args.current) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            if len(row) != 7:
                sys.exit(f"ir_split: unparsed line {row}")
            a = (row[0], row[1], row[2])
            b = (row[3], row[4], row[5])
            current = float(row[6])
            inflow[a].append((b, current))
            inflow[b].append((a, current))

    # Walk from the node towards the supply along the edge of largest current, on the top's layers
    lowest = int(args.lowest[1:])
    layer, x, y = args.node.split(",")
    node = (layer, x, y)
    if node not in inflow:
        sys.exit(f"ir_split: node {args.node} is not in the file")
    seen = {node}
    split = collections.OrderedDict()
    total_wire = 0.0
    while True:
        choices = [(current, other) for other, current in inflow[node]
                   if other not in seen and int(other[0][1:]) >= lowest]
        if not choices:
            break
        current, other = max(choices)
        if current <= 0.0:
            break
        if node[0] == other[0]:
            length = abs(float(node[1]) - float(other[1])) + abs(float(node[2]) - float(other[2]))
            if node[0] not in widths:
                sys.exit(f"ir_split: no width given for {node[0]}")
            drop = current * SHEET[node[0]] * length / widths[node[0]] * 1000.0
            key = node[0]
            total_wire += drop
        else:
            key = "V" + min(node[0], other[0])[1:]
            drop = None
        entry = split.setdefault(key, [0.0, 0, 0.0])
        entry[0] += drop or 0.0
        entry[1] += 1
        entry[2] = max(entry[2], current)
        seen.add(other)
        node = other
        if node[0] == "M9" and all(o in seen for o, _ in inflow[node]):
            break

    print(f"{'element':8} {'steps':>5} {'max mA':>8} {'drop mV':>8}")
    for key, (drop, steps, current) in split.items():
        shown = f"{drop:8.2f}" if not key.startswith("V") else "       -"
        print(f"{key:8} {steps:5d} {current * 1000:8.3f} {shown}")
    print(f"wires {total_wire:.2f} mV of {args.drop_mv:.2f} mV; vias and the rest {args.drop_mv - total_wire:.2f} mV")


if __name__ == "__main__":
    main()

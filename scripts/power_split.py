#!/usr/bin/env python3
"""Split the sign-off power of the top by partition, cell group and threshold."""

import argparse
import collections
import csv
import re
import sys

REPAIR = {"hold", "port_hold", "setup", "repeater", "port"}


def read_classes(path):
    classes = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            classes[fields[0].replace("\\", "")] = fields[3]
    return classes


def threshold(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "other"


def group_of(instance, cell, classes):
    if cell == "l1d_bank":
        return "partitions"
    if cell.startswith("fakeregfile"):
        return "macros"
    kind = classes.get(instance)
    if kind is None:
        if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
            return "fill, decap and taps"
        return "unclassified"
    if kind == "clock" or cell.startswith("ICG"):
        return "clock network"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "registers"
    if kind in REPAIR:
        return "repair cells"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a top sign-off run")
    parser.add_argument("census", help="census of the same layout's final stage")
    parser.add_argument("--partition-mw", type=float, required=True,
                        help="power that the run gives each partition (its own run)")
    args = parser.parse_args()

    classes = read_classes(args.census)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    leakage = collections.defaultdict(float)
    repairs = collections.defaultdict(lambda: [0, 0.0])
    partitions = 0
    total = 0.0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                power = float(row["total_w"]) * 1e3
                leak = float(row["leakage_w"]) * 1e3
            except (KeyError, ValueError):
                sys.exit(f"power: cannot read {row}")
            name, cell = row["instance"].replace("\\", ""), row["cell"]
            group = group_of(name, cell, classes)
            if group == "partitions":
                partitions += 1
                continue
            entry = groups[group]
            entry[0] += 1
            entry[1] += power
            entry[2] += leak
            total += power
            if group == "repair cells":
                repair = repairs[classes[name]]
                repair[0] += 1
                repair[1] += power
            if group not in ("macros",):
                leakage[threshold(cell)] += leak
    if partitions != 4:
        sys.exit(f"power: {partitions} partitions in {args.instances}, expected 4")
    if groups.get("unclassified"):
        sys.exit(f"power: {groups['unclassified'][0]} instances are in no census class")

    block = total + partitions * args.partition_mw
    print(f"block power {block:.2f} mW: partitions {partitions} x {args.partition_mw:.2f} mW = "
          f"{partitions * args.partition_mw:.2f} mW, top's own {total:.2f} mW")
    print(f"{'group':<22} {'cells':>7} {'mW':>8} {'share':>7} {'leakage mW':>11}")
    for group, (count, power, leak) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{group:<22} {count:>7} {power:>8.2f} {100 * power / total:>6.1f}% {leak:>11.3f}")
    print("repair cells by class: " + ", ".join(
        f"{kind} {count} cells {power:.2f} mW" for kind, (count, power) in sorted(repairs.items(), key=lambda item: -item[1][1])))
    print("leakage of the top's standard cells by threshold: "
          + ", ".join(f"{vt} {value:.3f} mW" for vt, value in sorted(leakage.items())))


if __name__ == "__main__":
    main()

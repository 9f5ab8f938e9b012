#!/usr/bin/env python3
"""Cell census of the top by cause, from the census files of its saved stages."""

import argparse
import collections
import sys

CLASSES = ["clock", "hold", "port_hold", "setup", "repeater", "port", "tie", "scan", "logic"]


def read_census(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) not in (4, 8):
                sys.exit(f"census: {path}:{number}: cannot read '{line.strip()}'")
            name, master, area, kind = fields[:4]
            if kind not in CLASSES:
                sys.exit(f"census: {path}:{number}: unknown class {kind}")
            cells[name] = {"master": master, "area": float(area), "class": kind, "path": fields[4:]}
    if not cells:
        sys.exit(f"census: {path} holds no cells")
    return cells


def path_class(path):
    """Name the path class of a hold cell from its start and end kinds."""
    if not path or path[0] == "none":
        return "no hold path through it"
    start, end = path[0], path[1]
    if start == "port:scan_in" or start.startswith("port:scan_in"):
        return "scan input port into a chain"
    if end == "register:SI":
        if start in ("register", "register:SI"):
            return "scan hop between top registers (shift)"
        if start == "partition":
            return "partition pin into a top chain (shift)"
        return f"{start.split(':')[0]} into a scan input (shift)"
    if end == "register:SE":
        return "scan enable (shift)"
    if start.startswith("port:"):
        return "input port into the top (func)"
    if start == "partition" and end == "partition":
        return "partition to partition through the top (func)"
    if start == "partition":
        return "partition pin into top registers (func)"
    if end == "partition":
        return f"top {start} into partition pins (func)"
    if end.startswith("port:"):
        return "top to an output port (func)"
    if start == "fill_buffer" or end == "fill_buffer":
        return "fill buffer macro paths (func)"
    return f"{start} to {end} (func)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final", help="census of the final stage, with hold paths")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE",
                        help="census of an earlier stage, in flow order")
    args = parser.parse_args()

    final = read_census(args.final)
    stages = []
    for entry in args.stage:
        name, _, path = entry.partition("=")
        stages.append((name, read_census(path)))

    print("Cells by cause (final stage)")
    print(f"{'class':<12} {'cells':>8} {'area um2':>10}")
    total_cells = 0
    total_area = 0.0
    for kind in CLASSES:
        members = [c for c in final.values() if c["class"] == kind]
        area = sum(c["area"] for c in members)
        total_cells += len(members)
        total_area += area
        print(f"{kind:<12} {len(members):>8} {area:>10.1f}")
    print(f"{'all':<12} {total_cells:>8} {total_area:>10.1f}")

    # Stage at which each cell of the final stage first appears
    if stages:
        print("\nCells of the final stage by the stage that first holds them")
        print(f"{'class':<12} " + " ".join(f"{name:>10}" for name, _ in stages) + f" {'final':>10}")
        first = {}
        for name in final:
            first[name] = "final"
            for stage, cells in stages:
                if name in cells:
                    first[name] = stage
                    break
        for kind in CLASSES:
            counts = collections.Counter(first[n] for n, c in final.items() if c["class"] == kind)
            print(f"{kind:<12} " + " ".join(f"{counts.get(name, 0):>10}" for name, _ in stages)
                  + f" {counts.get('final', 0):>10}")
        print("\nHold cells at each stage (those inserted and still held)")
        for stage, cells in stages:
            hold = sum(1 for c in cells.values() if c["class"] == "hold")
            pads = sum(1 for c in cells.values() if c["class"] == "port_hold")
            print(f"{stage:<12} hold {hold:>6} port_hold {pads:>6}")

    # Hold cells by path class
    groups = collections.defaultdict(lambda: [0, 0.0])
    for cell in final.values():
        if cell["class"] in ("hold", "port_hold"):
            group = groups[(cell["class"], path_class(cell["path"]))]
            group[0] += 1
            group[1] += cell["area"]
    print("\nHold and delay cells by the worst hold path through each (final stage)")
    print(f"{'class':<10} {'path class':<48} {'cells':>7} {'area um2':>9}")
    for (kind, group), (count, area) in sorted(groups.items(), key=lambda item: -item[1][0]):
        print(f"{kind:<10} {group:<48} {count:>7} {area:>9.1f}")

    # Masters of each class
    print("\nMasters of the repair classes (final stage)")
    for kind in ("clock", "hold", "port_hold", "setup", "repeater", "port"):
        masters = collections.Counter(c["master"] for c in final.values() if c["class"] == kind)
        listed = ", ".join(f"{m.replace('_ASAP7_75t', '')} {n}" for m, n in masters.most_common(6))
        print(f"{kind:<10} {listed}")


if __name__ == "__main__":
    main()

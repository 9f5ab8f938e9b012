#!/usr/bin/env python3
"""Read the top's global route after the tree: where the overflow is and which nets cross there.

Reads the tables that scripts/route_reading.tcl writes (insts.tsv, nets.tsv, grid.tsv) and the
router's congestion report of the same stage, and prints the figures of a route reading:

  1. overflow by direction, by region and by 20 um window along the strip
  2. use of each layer in the spine around the worst window, and of M6 above the partitions
  3. horizontal use of the spine (M2, M4, M6) along the strip
  4. the nets in the overflowing gcells of the worst window: repeated segments, and the
     drivers that their repeater chains start from
  5. the share of horizontal overflow in the gcell columns of the M5 straps
  6. the nets whose pins lie on both sides of a cut at each peak
  7. the cell area of the spine along the strip

The spine is the area below the partitions; the load/store field is the span of the ports on
the south edge (scan ports left out). A line of the congestion report that does not parse
stops the reading.
"""

import argparse
import collections
import re
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = ["M2", "M4", "M6"]
REPEATER = re.compile(r"^(BUF|INV|HB)")
REPEATER_NAME = re.compile(r"^(rebuffer|split|load_slew|wire)")


def fail(message):
    print(f"route_reading: {message}", file=sys.stderr)
    sys.exit(1)


def read_insts(path):
    insts = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 fields")
            name, master = fields[0], fields[1]
            x0, y0, x1, y1 = map(float, fields[2:])
            insts[name] = (master, x0, y0, x1, y1)
    return insts


def read_nets(path):
    nets = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in (2, 3):
                fail(f"{path}:{number}: expected 2 or 3 fields")
            nets[fields[0]] = (fields[1], fields[2].split() if len(fields) == 3 else [])
    return nets


def read_grid(path):
    cells = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        expected = ["x_um", "y_um"] + [f"{name}_{kind}" for name in LAYERS for kind in ("cap", "use")]
        if header != expected:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                fail(f"{path}:{number}: expected {len(expected)} fields")
            values = list(map(float, fields))
            layer_values = {name: (values[2 + 2 * k], values[3 + 2 * k]) for k, name in enumerate(LAYERS)}
            cells.append((values[0], values[1], layer_values))
    return cells


ENTRY = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)\n?")


def read_congestion(path):
    text = open(path).read()
    entries = []
    position = 0
    while position < len(text):
        match = ENTRY.match(text, position)
        if not match:
            line = text[position:].split("\n", 1)[0]
            fail(f"{path}: unparsed line at offset {position}: {line[:80]}")
        direction, sources, capacity, usage, overflow, x0, y0, x1, y1, _ = match.groups()
        nets = [source[4:] for source in sources.split() if source.startswith("net:")]
        entries.append((direction, nets, int(capacity), int(usage), int(overflow),
                        float(x0), float(y0), float(x1), float(y1)))
        position = match.end()
    if not entries:
        fail(f"{path}: no congestion entries")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reading_dir", help="folder with insts.tsv, nets.tsv and grid.tsv")
    parser.add_argument("congestion", help="the router's congestion report of the same stage")
    parser.add_argument("--strap-pitch", type=float, default=10.8, help="pitch of the spine's M5 straps, um")
    parser.add_argument("--strap-offset", type=float, default=2.0, help="offset of the first M5 strap, um")
    args = parser.parse_args()

    insts = read_insts(f"{args.reading_dir}/insts.tsv")
    nets = read_nets(f"{args.reading_dir}/nets.tsv")
    grid = read_grid(f"{args.reading_dir}/grid.tsv")
    entries = read_congestion(args.congestion)

    partitions = [(x0, y0, x1, y1) for master, x0, y0, x1, y1 in insts.values() if master == "l1d_bank"]
    if len(partitions) != 4:
        fail(f"expected 4 partitions, found {len(partitions)}")
    spine_top = min(box[1] for box in partitions)
    field = [float(term.split(":")[3]) for _, terms in nets.values() for term in terms
             if term.startswith("PORT:") and float(term.split(":")[4]) == 0.0
             and not term.split(":")[1].startswith("scan_")]
    if not field:
        fail("no ports on the south edge")
    field_west, field_east = min(field), max(field)
    print(f"spine below y = {spine_top:.3f} um; load/store field x = {field_west:.3f} to {field_east:.3f} um")

    # 1. Overflow by direction, region and window
    total = sum(entry[4] for entry in entries)
    by_direction = collections.Counter()
    by_region = collections.Counter()
    by_window = collections.Counter()
    for direction, _, _, _, overflow, x0, y0, _, _ in entries:
        by_direction[direction] += overflow
        by_region["spine" if y0 < spine_top else "partitions"] += overflow
        if direction == "Horizontal":
            by_window[int(x0 // 20) * 20] += overflow
    print(f"\n1. overflow in the report: {total} over {len(entries)} gcells")
    print("   by direction: " + ", ".join(f"{key} {value}" for key, value in by_direction.most_common()))
    print("   by region: " + ", ".join(f"{key} {value}" for key, value in by_region.most_common()))
    print("   horizontal, worst 20 um windows: " +
          ", ".join(f"x={key}-{key + 20} {value}" for key, value in by_window.most_common(6)))
    worst = by_window.most_common(1)[0][0]
    low, high = worst - 40, worst + 60

    # 2. Layer use around the worst window, and M6 above the partitions by height
    capacity = collections.Counter()
    usage = collections.Counter()
    band_capacity = collections.Counter()
    band_usage = collections.Counter()
    for x, y, values in grid:
        if not low <= x < high:
            continue
        for name in LAYERS:
            cap, use = values[name]
            if y < spine_top:
                capacity[name] += cap
                usage[name] += use
        if y >= spine_top:
            band = int((y - spine_top) // 10) * 10
            band_capacity[band] += values["M6"][0]
            band_usage[band] += values["M6"][1]
    print(f"\n2. spine at x = {low} to {high} um, use of each layer (grid usage over capacity):")
    print("   " + ", ".join(f"{name} {100 * usage[name] / max(1, capacity[name]):.0f}%" for name in LAYERS))
    print("   M6 above the partitions, by height over the spine: " +
          ", ".join(f"+{band}-{band + 10} um {100 * band_usage[band] / max(1, band_capacity[band]):.0f}%"
                    for band in sorted(band_capacity)))

    # 3. Horizontal use of the spine along the strip
    profile_capacity = collections.Counter()
    profile_usage = collections.Counter()
    for x, y, values in grid:
        if y < spine_top:
            window = int(x // 20) * 20
            for name in HORIZONTAL:
                profile_capacity[window] += values[name][0]
                profile_usage[window] += values[name][1]
    print("\n3. horizontal use of the spine (M2, M4, M6) by 20 um window:")
    line = []
    for window in sorted(profile_capacity):
        line.append(f"{window}:{100 * profile_usage[window] / max(1, profile_capacity[window]):.0f}%")
    for start in range(0, len(line), 10):
        print("   " + " ".join(line[start:start + 10]))

    # 4. Nets in the overflowing gcells of the worst window
    out_net = {}
    in_nets = collections.defaultdict(list)
    for name, (_, terms) in nets.items():
        for term in terms:
            if term.startswith("PORT:"):
                continue
            inst, pin = term.rsplit("/", 1)
            if pin.endswith(":O"):
                out_net[inst] = name
            else:
                in_nets[inst].append(name)

    def place(term):
        if term.startswith("PORT:"):
            _, _, _, x, y = term.split(":")
            return float(x), float(y)
        master, x0, y0, x1, y1 = insts[term.rsplit("/", 1)[0]]
        return (x0 + x1) / 2, (y0 + y1) / 2

    def span(name):
        xs = [place(term)[0] for term in nets[name][1]]
        return max(xs) - min(xs) if xs else 0.0

    def root(name, depth=0):
        for term in nets[name][1]:
            if term.startswith("PORT:"):
                if ":INPUT:" in term:
                    return "port " + re.sub(r"\[.*", "", term.split(":")[1])
                continue
            inst, pin = term.rsplit("/", 1)
            if not pin.endswith(":O"):
                continue
            master = insts[inst][0]
            if master == "l1d_bank":
                return "partition " + re.sub(r"\[.*", "", pin[:-2])
            if REPEATER.match(master) and depth < 100 and in_nets[inst]:
                return root(in_nets[inst][0], depth + 1)
            if "DFF" in inst or master.startswith(("SDF", "DFF")):
                return "register"
            return "logic " + master.split("_")[0]
        return "undriven"

    crossings = 0
    repeated = 0
    seen = set()
    roots = collections.Counter()
    for direction, names, _, _, _, x0, _, _, _ in entries:
        if direction != "Horizontal" or not worst - 30 <= x0 < worst + 50:
            continue
        for name in names:
            if name not in nets:
                fail(f"net {name} of the congestion report is not in the database")
            crossings += 1
            terms = nets[name][1]
            touches_repeater = any(REPEATER_NAME.match(term) for term in terms)
            if touches_repeater and 30 <= span(name) < 100:
                repeated += 1
            if name not in seen:
                seen.add(name)
                roots[root(name)] += 1
    print(f"\n4. horizontal overflow at x = {worst - 30} to {worst + 50} um: {crossings} net crossings, "
          f"{repeated} ({100 * repeated / max(1, crossings):.0f}%) on nets that touch a repair's repeater and span 30 to 100 um")
    print(f"   {len(seen)} nets, by the driver that their repeater chains start from:")
    for key, value in roots.most_common(10):
        print(f"   {value:6d}  {key}")

    # 5. The M5 strap columns
    strap_overflow = 0
    horizontal_overflow = 0
    strap_capacity = []
    other_capacity = []
    for direction, _, capacity_value, _, overflow, x0, _, x1, _ in entries:
        if direction != "Horizontal":
            continue
        horizontal_overflow += overflow
        k = round((x0 - args.strap_offset) / args.strap_pitch)
        strap = args.strap_offset + k * args.strap_pitch
        if x0 - 0.2 <= strap <= x1 + 0.2:
            strap_overflow += overflow
            strap_capacity.append(capacity_value)
        else:
            other_capacity.append(capacity_value)
    print(f"\n5. M5 strap columns: {strap_overflow} of {horizontal_overflow} horizontal overflow "
          f"({100 * strap_overflow / max(1, horizontal_overflow):.0f}%); mean capacity of their overflowing gcells "
          f"{sum(strap_capacity) / max(1, len(strap_capacity)):.1f} against "
          f"{sum(other_capacity) / max(1, len(other_capacity)):.1f} elsewhere")

    # 6. Nets across the cuts at the two peaks
    middle = (field_west + field_east) / 2
    west_peaks = [window for window, _ in by_window.most_common() if window + 10 < middle]
    east_peaks = [window for window, _ in by_window.most_common() if window + 10 >= middle]
    peaks = [side[0] for side in (west_peaks, east_peaks) if side]
    for window in peaks:
        cut = window + 10
        count = 0
        for name, (_, terms) in nets.items():
            xs = [place(term)[0] for term in terms]
            if xs and min(xs) < cut < max(xs):
                count += 1
        print(f"\n6. worst window of each half of the field: pins on both sides of x = {cut} um: {count} nets")

    # 7. Cell area of the spine along the strip
    area = collections.Counter()
    for master, x0, y0, x1, y1 in insts.values():
        if master in ("l1d_bank", "fakeregfile_64x64") or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if y0 < spine_top:
            area[int(x0 // 20) * 20] += (x1 - x0) * (y1 - y0)
    print("\n7. cell area of the spine by 20 um window, share of the window:")
    line = [f"{window}:{100 * area[window] / (20 * spine_top):.0f}%" for window in sorted(area)]
    for start in range(0, len(line), 10):
        print("   " + " ".join(line[start:start + 10]))


if __name__ == "__main__":
    main()

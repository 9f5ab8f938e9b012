#!/usr/bin/env python3
"""Cut count of the top's spine: crossing nets by bus and the tracks that each layer offers.

Reads the tables that scripts/route_reading.tcl writes (insts.tsv, nets.tsv, grid.tsv) for one
stage. A net of the netlist is traced through the repairs' repeaters back to one logical net:
its driver, and the cells, partition pins and ports that it reaches. A logical net crosses a
cut at x when it has pins on both sides of x. Each is put in one class: the partition bus that
it reaches (with the partitions), a port of the block, or the cluster's own logic by the unit of
its driving register. The routed segments (the nets as the repairs left them) are counted too,
since each needs a track of its own. The tracks are the global router's capacity and usage of
the gcell column at each cut, in the spine and over the partitions.

A net whose terminal cannot be placed, or a table that does not parse, stops the count.
"""

import argparse
import collections
import re
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = ["M2", "M4", "M6"]
TRANSPARENT_NAME = re.compile(r"^(rebuffer|split|load_slew|wire|hold|input|output|port_hold)")

BUSES = [
    ("request", re.compile(r"^req_(vtag|tag|set|number|sector|store)$")),
    ("write and install", re.compile(r"^wr_(data|mask|set|way|sector|perm|alloc|primary|drop)$")),
    ("command", re.compile(r"^(req_enq|req_issue|req_issue_port|req_issue_bypass|wr_install|sweep_force|inv_all|rst_n)$")),
    ("sweep start and scan enable", re.compile(r"^(sweep_start|sweep_number|scan_en)$")),
    ("sweep done", re.compile(r"^sweep_done$")),
    ("response", re.compile(r"^rsp_")),
    ("event", re.compile(r"^mem_")),
    ("scan chain", re.compile(r"^scan_(in|out)$")),
]
PORTS = [
    ("L2 request port", re.compile(r"^l2_req")),
    ("fill port", re.compile(r"^l2_fill")),
    ("load/store ports", re.compile(r"^(req|rsp)\d")),
]


PLAN_GROUPS = [
    ("held: responses and events of banks 0, 1 and 3", re.compile(r"^(response|event), bank [013]$")),
    ("held: write and install, to bank 0, 1 or 3", re.compile(r"^write and install, bank .*[013]|^write and install \(shared\)")),
    ("responses and events of bank 2", re.compile(r"^(response|event), bank 2$")),
    ("write and install, bank 2 alone", re.compile(r"^write and install, bank 2$")),
    ("requests, commands, sweep", re.compile(r"^(request|command|sweep)")),
    ("scan chains", re.compile(r"^(scan chain|port scan)")),
    ("L2 request and fill ports", re.compile(r"^(L2 request port|fill port)")),
    ("load/store ports", re.compile(r"^(load/store ports|port )")),
    ("fill buffer read data", re.compile(r"^cluster: fill buffer")),
    ("cluster's own logic", re.compile(r"^cluster: ")),
]


def plan_group(label):
    for name, pattern in PLAN_GROUPS:
        if pattern.search(label):
            return name
    return "other"


def fail(message):
    print(f"cut_count: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, fields_allowed):
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in fields_allowed:
                fail(f"{path}:{number}: expected {' or '.join(map(str, fields_allowed))} fields")
            yield number, fields


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reading_dir", help="folder with insts.tsv, nets.tsv and grid.tsv")
    parser.add_argument("--cuts", default="200,303,370,480,630,667,770", help="cut positions in um")
    parser.add_argument("--partition-lef", help="the partition's abstract, for its own M6 at each cut")
    parser.add_argument("--m6-pitch", type=float, default=0.064, help="M6 track pitch, um")
    parser.add_argument("--m6-clearance", type=float, default=0.048,
                        help="distance from a track's centre to a signal shape that blocks it, um")
    parser.add_argument("--m6-supply-clearance", type=float, default=0.088,
                        help="the same for a 0.288 um supply strap, whose spacing is 0.072 um, um")
    parser.add_argument("--repeaters", action="store_true",
                        help="also count the setup repair's repeaters (rebuffer) by the wire plan's groups")
    parser.add_argument("--partition-m6-limit", type=int,
                        help="fail when the partition's own M6 wire takes more tracks than this under any x")
    args = parser.parse_args()
    cuts = [float(value) for value in args.cuts.split(",")]

    # Read the tables
    insts = {}
    for _, fields in read_table(f"{args.reading_dir}/insts.tsv", (6,)):
        insts[fields[0]] = (fields[1], *map(float, fields[2:]))
    nets = {}
    for _, fields in read_table(f"{args.reading_dir}/nets.tsv", (2, 3)):
        nets[fields[0]] = (fields[1], fields[2].split() if len(fields) == 3 else [])
    grid = []
    rows = read_table(f"{args.reading_dir}/grid.tsv", (2 + 2 * len(LAYERS),))
    _, header = next(rows)
    if header[:2] != ["x_um", "y_um"]:
        fail(f"grid.tsv: unexpected header {header}")
    for _, fields in rows:
        values = list(map(float, fields))
        grid.append((values[0], values[1], {name: (values[2 + 2 * k], values[3 + 2 * k])
                                            for k, name in enumerate(LAYERS)}))
    print(f"cut_count: {len(insts)} instances, {len(nets)} nets, {len(grid)} gcells read", file=sys.stderr)

    partitions = {name: box for name, (master, *box) in insts.items() if master == "l1d_bank"}
    if len(partitions) != 4:
        fail(f"expected 4 partitions, found {len(partitions)}")
    spine_top = min(box[1] for box in partitions.values())

    # Index drivers and loads
    driver_of = {}
    loads_of = {}
    out_net = {}
    in_nets = collections.defaultdict(list)
    for name, (kind, terms) in nets.items():
        if kind != "SIGNAL":
            continue
        loads = []
        for term in terms:
            if term.startswith("PORT:"):
                _, port, direction, x, y = term.split(":")
                if direction == "INPUT":
                    driver_of[name] = ("port", port, float(x))
                else:
                    loads.append(("port", port, float(x)))
                continue
            inst, pin = term.rsplit("/", 1)
            if inst not in insts:
                fail(f"net {name}: instance {inst} has no place")
            master, x0, _, x1, _ = insts[inst]
            pin_name, direction = pin.rsplit(":", 1)
            if direction == "O":
                driver_of[name] = ("cell", inst, (x0 + x1) / 2, pin_name)
                out_net[inst] = name
            else:
                loads.append(("cell", inst, (x0 + x1) / 2, pin_name))
                in_nets[inst].append(name)
        loads_of[name] = loads

    def transparent(inst):
        master = insts[inst][0]
        if master.startswith(("BUF", "HB")):
            return True
        return master.startswith("INV") and bool(TRANSPARENT_NAME.match(inst))

    def is_root(name):
        driver = driver_of.get(name)
        if driver is None or driver[0] == "port":
            return True
        inst = driver[1]
        return not (transparent(inst) and len(in_nets[inst]) == 1 and in_nets[inst][0] in driver_of)

    # Trace each logical net to its leaves
    def leaves(name, depth=0):
        result = []
        for load in loads_of.get(name, []):
            if load[0] == "cell" and transparent(load[1]) and load[1] in out_net and depth < 200:
                result.extend(leaves(out_net[load[1]], depth + 1))
            else:
                result.append(load)
        return result

    def terminal_label(term):
        if term[0] == "port":
            return "port", re.sub(r"\[.*", "", term[1]), None
        inst, pin = term[1], term[3]
        if insts[inst][0] == "l1d_bank":
            return "partition", re.sub(r"\[.*", "", pin), inst
        return "cell", inst, None

    def classify(driver, sinks):
        banks = set()
        bus = None
        port = None
        for term in [driver] + sinks:
            kind, label, bank = terminal_label(term)
            if kind == "partition":
                banks.add(bank.replace("u_bank", ""))
                for bus_name, pattern in BUSES:
                    if pattern.match(label):
                        bus = bus or bus_name
                        break
                else:
                    bus = bus or "partition " + label
            elif kind == "port":
                for port_name, pattern in PORTS:
                    if pattern.match(label):
                        port = port or port_name
                        break
                else:
                    port = port or "port " + label
        if bus:
            if bus in ("request", "write and install", "sweep start and scan enable") and len(banks) == 4:
                return f"{bus} (shared)"
            return f"{bus}, bank {','.join(sorted(banks))}"
        if port:
            return port
        if driver[0] == "cell":
            inst = driver[1]
            master = insts[inst][0]
            if master.startswith("fakeregfile"):
                return "cluster: fill buffer read data"
            unit = re.match(r"^(u_[a-z_0-9]+|g_port)", inst)
            if unit and ("DFF" in master or master.startswith("SDF")):
                return f"cluster: {unit.group(1)} registers"
            return "cluster: other logic"
        return "cluster: other logic"

    def tree_repeaters(name, depth=0):
        count = 0
        for load in loads_of.get(name, []):
            if load[0] == "cell" and transparent(load[1]) and load[1] in out_net and depth < 200:
                count += load[1].startswith("rebuffer") + tree_repeaters(out_net[load[1]], depth + 1)
        return count

    repeaters_by_group = collections.Counter()
    counts = collections.defaultdict(collections.Counter)
    logical = 0
    for name in driver_of:
        if nets[name][0] != "SIGNAL" or not is_root(name):
            continue
        driver = driver_of[name]
        sinks = leaves(name)
        if not sinks:
            continue
        logical += 1
        if args.repeaters:
            repeaters_by_group[plan_group(classify(driver, sinks))] += tree_repeaters(name)
        xs = [driver[2]] + [term[2] for term in sinks]
        west, east = min(xs), max(xs)
        label = None
        for cut in cuts:
            if west < cut < east:
                label = label or classify(driver, sinks)
                counts[label][cut] += 1
    print(f"cut_count: {logical} logical nets traced", file=sys.stderr)

    # Clock nets across each cut, as the tree left them
    clock_nets = collections.Counter()
    for name, (kind, terms) in nets.items():
        if kind != "CLOCK":
            continue
        xs = []
        for term in terms:
            if term.startswith("PORT:"):
                xs.append(float(term.split(":")[3]))
            else:
                _, x0, _, x1, _ = insts[term.rsplit("/", 1)[0]]
                xs.append((x0 + x1) / 2)
        for cut in cuts:
            if xs and min(xs) < cut < max(xs):
                clock_nets[cut] += 1

    # Routed segments across each cut
    segments = collections.Counter()
    for name, (kind, terms) in nets.items():
        if kind != "SIGNAL" or name not in driver_of:
            continue
        xs = [driver_of[name][2]] + [term[2] for term in loads_of[name]]
        for cut in cuts:
            if min(xs) < cut < max(xs):
                segments[cut] += 1

    # Tracks of the gcell column at each cut
    columns = sorted({x for x, _, _ in grid})
    tracks = collections.defaultdict(collections.Counter)
    for cut in cuts:
        column = max(x for x in columns if x <= cut)
        for x, y, values in grid:
            if x != column:
                continue
            region = "spine" if y < spine_top else "over the partitions"
            for name in HORIZONTAL:
                tracks[(cut, region, name)]["capacity"] += values[name][0]
                tracks[(cut, region, name)]["usage"] += values[name][1]

    # Free M6 tracks over the partition at each cut, from its abstract
    partition_m6 = {}
    if args.partition_lef:
        shapes = read_m6_shapes(args.partition_lef)
        clearance = {"supply": args.m6_supply_clearance, "signal": args.m6_clearance}
        height = max(box[3] - box[1] for box in partitions.values())
        for cut in cuts:
            over = [box for box in partitions.values() if box[0] <= cut <= box[2]]
            if not over:
                continue
            local_x = cut - over[0][0]
            covering = [(kind, y0, y1) for kind, x0, y0, x1, y1 in shapes if x0 <= local_x <= x1]
            counts_m6 = collections.Counter()
            for k in range(int(height / args.m6_pitch)):
                y = (k + 0.5) * args.m6_pitch
                blocked = [kind for kind, y0, y1 in covering
                           if y0 - clearance[kind] < y < y1 + clearance[kind]]
                if "supply" in blocked:
                    counts_m6["supply"] += 1
                elif blocked:
                    counts_m6["signal"] += 1
                else:
                    counts_m6["free"] += 1
            partition_m6[cut] = counts_m6

    # Hold the partition to its M6 contract along its whole width
    if args.partition_m6_limit is not None:
        if not args.partition_lef:
            fail("--partition-m6-limit needs --partition-lef")
        width_local = max(box[2] - box[0] for box in partitions.values())
        worst = (0, 0.0)
        for step in range(int(width_local / 0.5) + 1):
            local_x = step * 0.5
            spans = sorted((y0 - clearance["signal"], y1 + clearance["signal"])
                           for kind, x0, y0, x1, y1 in shapes if kind == "signal" and x0 <= local_x <= x1)
            taken = 0
            for k in range(int(height / args.m6_pitch)):
                y = (k + 0.5) * args.m6_pitch
                if any(low < y < high for low, high in spans):
                    taken += 1
            worst = max(worst, (taken, local_x))
        print(f"cut_count: the partition's own M6 wire takes at most {worst[0]} tracks, at x = {worst[1]:.1f} um "
              f"of the partition (limit {args.partition_m6_limit})", file=sys.stderr)
        if worst[0] > args.partition_m6_limit:
            fail(f"the partition's M6 wire takes {worst[0]} tracks at x = {worst[1]:.1f} um, over its contract of "
                 f"{args.partition_m6_limit}")

    # Print the tables
    width = 9
    head = "".join(f"{cut:>{width}.0f}" for cut in cuts)
    print(f"Logical nets across each cut (x in um), traced through the repairs' repeaters\n")
    print(f"{'class':<44}{head}")
    order = sorted(counts, key=lambda label: (label.startswith("cluster"), label))
    totals = collections.Counter()
    for label in order:
        print(f"{label:<44}" + "".join(f"{counts[label][cut]:>{width}d}" for cut in cuts))
        totals.update(counts[label])
    print(f"{'all logical nets':<44}" + "".join(f"{totals[cut]:>{width}d}" for cut in cuts))
    print(f"{'routed segments (nets as repaired)':<44}" + "".join(f"{segments[cut]:>{width}d}" for cut in cuts))
    print(f"{'clock nets (not in the rows above)':<44}" + "".join(f"{clock_nets[cut]:>{width}d}" for cut in cuts))

    print(f"\nThe same nets by the wire plan's groups\n")
    print(f"{'group':<52}" + "".join(f"{cut:>{width - 1}.0f}" for cut in cuts))
    grouped = collections.defaultdict(collections.Counter)
    for label in counts:
        grouped[plan_group(label)].update(counts[label])
    for name, _ in PLAN_GROUPS + [("other", None)]:
        if name in grouped:
            print(f"{name:<52}" + "".join(f"{grouped[name][cut]:>{width - 1}d}" for cut in cuts))

    if args.repeaters:
        print(f"\nSetup repeaters (rebuffer) on each group's logical nets\n")
        for name, _ in PLAN_GROUPS + [("other", None)]:
            if repeaters_by_group[name]:
                print(f"{name:<52}{repeaters_by_group[name]:>8d}")
        print(f"{'all':<52}{sum(repeaters_by_group.values()):>8d}")

    print(f"\nHorizontal tracks of the gcell column at each cut: the router's capacity / usage\n")
    print(f"{'layer':<28}" + "".join(f"{cut:>11.0f}" for cut in cuts))
    for region in ("spine", "over the partitions"):
        for name in HORIZONTAL:
            cells = [f"{int(tracks[(cut, region, name)]['capacity'])}/{int(tracks[(cut, region, name)]['usage'])}"
                     for cut in cuts]
            print(f"{region + ' ' + name:<28}" + "".join(f"{cell:>11}" for cell in cells))

    if partition_m6:
        print(f"\nM6 tracks of the partition under each cut, from its abstract (pitch {args.m6_pitch} um)\n")
        print(f"{'tracks':<44}{head}")
        for kind in ("supply", "signal", "free"):
            print(f"{kind:<44}" + "".join(f"{partition_m6[cut][kind] if cut in partition_m6 else '-':>{width}}"
                                          for cut in cuts))


def read_m6_shapes(path):
    """M6 rectangles of the abstract: its supply pins and its obstructions."""
    shapes = []
    section = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                section = "pin"
                supply = False
            elif words[0] == "USE" and section == "pin":
                supply = words[1] in ("POWER", "GROUND")
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer == "M6":
                x0, y0, x1, y1 = map(float, words[1:5])
                kind = "supply" if section == "pin" and supply else "signal"
                shapes.append((kind, x0, y0, x1, y1))
    if not any(kind == "supply" for kind, *_ in shapes):
        fail(f"{path}: no M6 supply shapes")
    return shapes


if __name__ == "__main__":
    main()

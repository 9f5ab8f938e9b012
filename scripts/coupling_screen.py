#!/usr/bin/env python3
# Coupling screen of a routed level

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from array import array

import numpy as np

# Flag a net when coupling is at least half its wire capacitance and a sink has under 20 ps
# At that share an aggressor switching the other way can add half the net's capacitance again,
# and 20 ps is about one gate delay at SS, 2% of the 952 ps period.
SHARE_THRESHOLD = 0.5
SLACK_MARGIN = 20.0

# Leave out nets under 1 fF, whose share says little and would crowd the top of the list
CAP_FLOOR = 1.0
LISTED = 20

# Neighbours count as adjacent up to one pitch plus this share of it, and from half a pitch
TRACK_TOLERANCE = 0.25

SUPPLY_NAMES = re.compile(r"^(VDD|VSS|VDDA|VSSA|VPWR|VGND|vdd|vss|VNW|VPW)$")
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}

started = time.monotonic()


class ScreenError(Exception):
    pass


def progress(text):
    print(f"coupling: {text} ({time.monotonic() - started:.1f} s)", flush=True)


def plain(name):
    return name.replace("\\", "")


def open_input(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise ScreenError(f"cannot read the {what} {path}")
    return open(path, encoding="utf-8", errors="strict")


# Tracks, supply nets and wire segments of the DEF

class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.tracks = {}
        self.pitches = {}
        self.supplies = set()
        self.names = []
        self.ids = {}
        self.columns = {}
        self.segments = 0

    def net_id(self, name):
        key = plain(name)
        if key not in self.ids:
            self.ids[key] = len(self.names)
            self.names.append(key)
        return self.ids[key]

    def add_segment(self, layer, first, second, net):
        (x1, y1), (x2, y2) = first, second
        if x1 == x2 and y1 == y2:
            return
        if y1 == y2:
            key, coord, low, high = (layer, "H"), y1, min(x1, x2), max(x1, x2)
        elif x1 == x2:
            key, coord, low, high = (layer, "V"), x1, min(y1, y2), max(y1, y2)
        else:
            raise ScreenError(f"DEF net {self.names[net]}: diagonal wire on {layer} from {first} to {second}")
        if key not in self.columns:
            self.columns[key] = tuple(array("q") for _ in range(4))
        coords, lows, highs, nets = self.columns[key]
        coords.append(coord)
        lows.append(low)
        highs.append(high)
        nets.append(net)
        self.segments += 1

    def pitch(self, layer, orientation):
        # Take the widest gap between neighbouring tracks, since M2 mixes two spacings
        # Horizontal wires sit on Y tracks, vertical wires on X tracks.
        key = (layer, "Y" if orientation == "H" else "X")
        if key not in self.pitches:
            patterns = self.tracks.get(key, [])
            positions = sorted({start + step * k for start, count, step in patterns for k in range(count)})
            gaps = [b - a for a, b in zip(positions, positions[1:])]
            self.pitches[key] = max(gaps) if gaps else None
        return self.pitches[key]

    def finish(self):
        self.index = {}
        for key, (coords, lows, highs, nets) in self.columns.items():
            coords = np.frombuffer(coords, dtype=np.int64)
            order = np.argsort(coords, kind="stable")
            self.index[key] = (coords[order], np.frombuffer(lows, dtype=np.int64)[order],
                               np.frombuffer(highs, dtype=np.int64)[order],
                               np.frombuffer(nets, dtype=np.int64)[order])
        self.columns = None


def parse_point(tokens, at, previous, where):
    # Read "( x y [extension] )", where * repeats the previous coordinate
    try:
        close = tokens.index(")", at)
    except ValueError:
        raise ScreenError(f"{where}: point without a closing parenthesis")
    values = tokens[at + 1:close]
    if len(values) not in (2, 3):
        raise ScreenError(f"{where}: cannot read the point ( {' '.join(values)} )")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ScreenError(f"{where}: * with no previous point")
            point.append(previous[axis])
        else:
            try:
                point.append(int(value))
            except ValueError:
                raise ScreenError(f"{where}: cannot read the coordinate {value}")
    return tuple(point), close + 1


def parse_wiring(tokens, at, layout, net, where):
    # Walk the paths of one routed wiring statement up to the next + or ;
    layer = tokens[at]
    at += 1
    previous = None
    after_via = False
    while at < len(tokens):
        token = tokens[at]
        if token in ("+", ";"):
            return at
        if token == "NEW":
            layer = tokens[at + 1]
            at += 2
            previous = None
            after_via = False
        elif token == "(":
            if after_via:
                raise ScreenError(f"{where}: a path goes on after a via, which this reader does not follow")
            point, at = parse_point(tokens, at, previous, where)
            if previous is not None:
                layout.add_segment(layer, previous, point, net)
            previous = point
        elif token == "RECT":
            if tokens[at + 1] != "(" or tokens[at + 6] != ")":
                raise ScreenError(f"{where}: cannot read the RECT patch")
            at += 7
        elif token == "VIRTUAL":
            previous, at = parse_point(tokens, at + 1, previous, where)
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            at += 2
        elif token == "TAPER":
            at += 1
        else:
            if previous is None:
                raise ScreenError(f"{where}: via {token} with no point before it")
            after_via = True
            at += 1
    raise ScreenError(f"{where}: statement ends inside a path")


def parse_net(tokens, layout, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ScreenError(f"{where}: cannot read the net statement starting {' '.join(tokens[:4])}")
    name = tokens[1]
    net = layout.net_id(name)
    where = f"{where} (net {plain(name)})"
    at = 2

    # Skip the connections, which may hold + SYNTHESIZED inside their parentheses
    while at < len(tokens) and tokens[at] not in ("+", ";"):
        if tokens[at] == "(":
            try:
                at = tokens.index(")", at) + 1
            except ValueError:
                raise ScreenError(f"{where}: connection without a closing parenthesis")
        else:
            at += 1

    while at < len(tokens) and tokens[at] != ";":
        if tokens[at] != "+":
            raise ScreenError(f"{where}: unexpected {tokens[at]}")
        keyword = tokens[at + 1]
        at += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            at = parse_wiring(tokens, at, layout, net, where)
        elif keyword == "SHIELD":
            at = parse_wiring(tokens, at + 1, layout, net, where)
        else:
            if keyword == "USE" and tokens[at] in ("POWER", "GROUND"):
                layout.supplies.add(plain(name))
            while at < len(tokens) and tokens[at] not in ("+", ";"):
                at += 1


def statements(lines, path, end):
    # Yield the tokens of each statement of a section, up to its END line
    tokens = []
    first = None
    for number, line in lines:
        fields = line.split()
        if not fields:
            continue
        if not tokens and fields[0] == "END":
            if fields[1:2] != [end]:
                raise ScreenError(f"{path}:{number}: expected END {end}")
            return
        if first is None:
            first = number
        tokens.extend(fields)
        if fields[-1] == ";":
            yield tokens, f"{path}:{first}"
            tokens = []
            first = None
    raise ScreenError(f"{path}: the {end} section has no END")


def read_def(path):
    layout = Layout()
    found = set()
    with open_input(path, "DEF") as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "DESIGN" and len(fields) >= 2:
                layout.design = fields[1]
            elif head == "UNITS" and fields[1:3] == ["DISTANCE", "MICRONS"]:
                layout.units = int(fields[3])
            elif head == "TRACKS":
                # TRACKS X|Y start DO count STEP step [MASK n [SAMEMASK]] LAYER name ... ;
                try:
                    direction, start, count, step = fields[1], int(fields[2]), int(fields[4]), int(fields[6])
                    layers = fields[fields.index("LAYER") + 1:fields.index(";")]
                except (IndexError, ValueError):
                    raise ScreenError(f"{path}:{number}: cannot read the TRACKS line")
                for layer in layers:
                    layout.tracks.setdefault((layer, direction), []).append((start, count, step))
            elif head == "SPECIALNETS":
                found.add(head)
                for tokens, where in statements(lines, path, "SPECIALNETS"):
                    if tokens[0] == "-" and len(tokens) > 1:
                        layout.supplies.add(plain(tokens[1]))
            elif head == "NETS":
                found.add(head)
                for tokens, where in statements(lines, path, "NETS"):
                    parse_net(tokens, layout, where)
    if layout.units is None:
        raise ScreenError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not layout.tracks:
        raise ScreenError(f"{path}: no TRACKS lines, so the track pitch is unknown")
    if "NETS" not in found:
        raise ScreenError(f"{path}: no NETS section")
    layout.finish()
    return layout


# Ground and coupling capacitance of every net in the SPEF

class Parasitics:
    def __init__(self):
        self.design = None
        self.nets = {}
        self.mismatches = 0


def read_spef(path):
    spef = Parasitics()
    scale = None
    delimiter = ":"
    names = {}
    pins = {}
    nets = {}
    current = None
    section = None
    have_cap = False

    def resolve(index_name):
        return names.get(index_name, index_name)

    with open_input(path, "SPEF") as handle:
        for number, line in enumerate(handle, 1):
            if not line or line[0] == "\n" or line.startswith("//"):
                continue
            if line[0] == "*":
                fields = line.split()
                keyword = fields[0]
                if keyword == "*D_NET":
                    if current is not None:
                        raise ScreenError(f"{path}:{number}: *D_NET inside the net {current[0]}")
                    try:
                        total = float(fields[2])
                    except (IndexError, ValueError):
                        raise ScreenError(f"{path}:{number}: cannot read the *D_NET line")
                    if scale is None:
                        raise ScreenError(f"{path}: no *C_UNIT line before the first net")
                    # name, reported total, ground, coupling, aggressors by node key, own pins
                    current = [fields[1], total * scale, 0.0, 0.0, {}, set()]
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    if current is None:
                        raise ScreenError(f"{path}:{number}: {keyword} outside a net")
                    section = keyword
                    have_cap = have_cap or keyword == "*CAP"
                elif keyword == "*END":
                    if current is None:
                        raise ScreenError(f"{path}:{number}: *END outside a net")
                    name, total, ground, coupling, aggressors, _ = current
                    nets[name] = (total, ground, coupling, aggressors)
                    current = None
                    section = None
                elif current is not None and section == "*CONN" and keyword in ("*I", "*P"):
                    if len(fields) < 3:
                        raise ScreenError(f"{path}:{number}: cannot read the connection")
                    pins[fields[1]] = current[0]
                    current[5].add(fields[1])
                elif current is not None and section in ("*CONN", "*RES", "*INDUC"):
                    continue
                elif current is not None and section == "*CAP":
                    raise ScreenError(f"{path}:{number}: cannot read the capacitor line")
                elif keyword == "*C_UNIT":
                    try:
                        scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
                    except (IndexError, ValueError, KeyError):
                        raise ScreenError(f"{path}:{number}: cannot read the *C_UNIT line")
                elif keyword == "*DESIGN":
                    spef.design = line.split(None, 1)[1].strip().strip('"')
                elif keyword == "*DELIMITER":
                    delimiter = fields[1]
                elif keyword == "*NAME_MAP":
                    section = "*NAME_MAP"
                elif keyword in ("*PORTS", "*PHYSICAL_PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                    section = keyword
                elif section == "*NAME_MAP" and len(fields) == 2:
                    names[keyword] = fields[1]
                continue

            if section == "*CAP":
                fields = line.split()
                if not fields:
                    continue
                try:
                    value = float(fields[-1]) * scale
                except ValueError:
                    raise ScreenError(f"{path}:{number}: cannot read the capacitance in: {line.strip()}")
                if len(fields) == 3:
                    current[2] += value
                elif len(fields) == 4:
                    own, other = fields[1], fields[2]
                    name = current[0]
                    if not (own in current[5] or own.split(delimiter, 1)[0] == name):
                        own, other = other, own
                        if not (own in current[5] or own.split(delimiter, 1)[0] == name):
                            raise ScreenError(f"{path}:{number}: neither node of the coupling belongs to the net")
                    # Key internal nodes by their net, and pin nodes by the pin until every net is read
                    prefix, _, suffix = other.rpartition(delimiter)
                    key = prefix if suffix.isdigit() and prefix else other
                    current[3] += value
                    current[4][key] = current[4].get(key, 0.0) + value
                else:
                    raise ScreenError(f"{path}:{number}: cannot read the capacitor line: {line.strip()}")
            elif section in ("*CONN", "*RES", "*INDUC", "*NAME_MAP", "*PORTS", "*PHYSICAL_PORTS",
                             "*POWER_NETS", "*GROUND_NETS") or not line.strip():
                continue
            else:
                raise ScreenError(f"{path}:{number}: unexpected line: {line.strip()[:80]}")

    if current is not None:
        raise ScreenError(f"{path}: the last net {current[0]} has no *END")
    if scale is None:
        raise ScreenError(f"{path}: no *C_UNIT line")
    if not nets:
        raise ScreenError(f"{path}: no *D_NET sections")
    if not have_cap:
        raise ScreenError(f"{path}: no *CAP sections")

    # Resolve aggressor nodes to net names
    unresolved = 0
    for index_name, (total, ground, coupling, aggressors) in nets.items():
        merged = {}
        for key, value in aggressors.items():
            if key in nets:
                other = key
            elif key in pins:
                other = pins[key]
            else:
                unresolved += 1
                continue
            merged[other] = merged.get(other, 0.0) + value
        name = plain(resolve(index_name))
        if total > 0 and abs(ground + coupling - total) > max(1e-3, 1e-3 * total):
            spef.mismatches += 1
        spef.nets[name] = (ground + coupling, ground, coupling,
                           {plain(resolve(other)): value for other, value in merged.items()})
    if unresolved:
        raise ScreenError(f"{path}: {unresolved} coupling nodes belong to no net of the file")
    return spef


# Longest length of a victim beside one other net on one layer, as (um, layer, neighbour)

def parallel_run(layout, victim):
    net = layout.ids.get(victim)
    if net is None:
        return None
    runs = {}
    for (layer, orientation), (coords, lows, highs, nets) in layout.index.items():
        mine = nets == net
        if not mine.any():
            continue
        pitch = layout.pitch(layer, orientation)
        if pitch is None:
            direction = "horizontal" if orientation == "H" else "vertical"
            raise ScreenError(f"net {victim} has {direction} wires on {layer}, which has no tracks for them")
        near, far = pitch / 2.0, pitch * (1.0 + TRACK_TOLERANCE)

        # Merge the victim's own overlapping segments on each track
        pieces = {}
        for coord, low, high in zip(coords[mine], lows[mine], highs[mine]):
            pieces.setdefault(int(coord), []).append((int(low), int(high)))
        for coord, spans in pieces.items():
            spans.sort()
            merged = [list(spans[0])]
            for low, high in spans[1:]:
                if low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])

            first = np.searchsorted(coords, coord - far, side="left")
            last = np.searchsorted(coords, coord + far, side="right")
            distance = np.abs(coords[first:last] - coord)
            window = (distance > near) & (distance <= far) & (nets[first:last] != net)
            if not window.any():
                continue
            others = nets[first:last][window]
            other_lows = lows[first:last][window]
            other_highs = highs[first:last][window]
            for low, high in merged:
                start = np.maximum(other_lows, low)
                end = np.minimum(other_highs, high)
                beside = end > start
                by_net = {}
                for other, a, b in zip(others[beside], start[beside], end[beside]):
                    by_net.setdefault(int(other), []).append((int(a), int(b)))
                for other, spans in by_net.items():
                    spans.sort()
                    length, reach = 0, None
                    for a, b in spans:
                        if reach is None or a > reach:
                            length += b - a
                            reach = b
                        elif b > reach:
                            length += b - reach
                            reach = b
                    runs[(other, layer)] = runs.get((other, layer), 0) + length
    if not runs:
        return (0.0, "-", "-")
    (other, layer), length = max(runs.items(), key=lambda item: item[1])
    return (length / layout.units, layer, layout.names[other])


# Slack at the sinks

def read_slacks(paths):
    slacks = {}
    for path in paths:
        with open_input(path, "slack table") as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if not header or header[0] != "net" or not ({"setup_ps", "hold_ps"} & set(header)):
                raise ScreenError(f"{path}: the first line must name the columns net and setup_ps or hold_ps")
            columns = [column for column in ("setup_ps", "hold_ps") if column in header]
            for number, line in enumerate(handle, 2):
                if not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    raise ScreenError(f"{path}:{number}: expected {len(header)} columns, found {len(fields)}")
                entry = slacks.setdefault(plain(fields[0]), {})
                for column in columns:
                    text = fields[header.index(column)]
                    try:
                        entry[column] = None if text in ("-", "INF", "inf") else float(text)
                    except ValueError:
                        raise ScreenError(f"{path}:{number}: cannot read the slack {text}")
    return slacks


def run_timer(arguments, design, wanted, work):
    # Time each corner in a session of its own, SS for setup and FF for hold
    net_list = os.path.join(work, f"{arguments.level}.nets")
    with open(net_list, "w") as handle:
        handle.write("".join(f"{name}\n" for name in wanted))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "coupling_slack.tcl")
    tables = []
    for corner in ("SS", "FF"):
        table = os.path.join(work, f"{arguments.level}_{corner}.tsv")
        log = os.path.join(work, f"{arguments.level}_{corner}.log")
        if os.path.exists(table):
            os.remove(table)
        environment = dict(os.environ,
                           PLATFORM_DIR=os.path.abspath(arguments.platform),
                           LIBRARY_CORNER=corner,
                           COUPLING_DESIGN=design,
                           COUPLING_NETLIST=os.path.abspath(arguments.netlist),
                           COUPLING_SPEF=os.path.abspath(arguments.spef),
                           COUPLING_SDC=os.path.abspath(arguments.sdc),
                           COUPLING_LIBS=" ".join(os.path.abspath(lib.replace("{corner}", corner))
                                                  for lib in arguments.macro_lib),
                           COUPLING_NETS=os.path.abspath(net_list),
                           COUPLING_TABLE=os.path.abspath(table))
        command = shlex.split(arguments.timer) + [script]
        progress(f"timing {len(wanted)} nets at {corner}, log in {log}")
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
        with open(log, errors="replace") as handle:
            text = handle.read().splitlines()
        for line in text:
            if line.startswith("coupling:"):
                print(f"  {line}", flush=True)
        warnings = [line for line in text if re.match(r"^\[?warning", line, re.IGNORECASE)]
        if warnings:
            progress(f"{len(warnings)} warning lines in the {corner} session")
            for line in warnings[:5]:
                print(f"  {line}", flush=True)
        if status != 0 or not os.path.isfile(table):
            tail = "\n".join(f"    {line}" for line in text[-8:])
            outcome = f"failed (exit {status})" if status else "wrote no slack table"
            raise ScreenError(f"the {corner} timing session {outcome}, see {log}\n{tail}")
        tables.append(table)
    return tables


# Report

def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def table(heading, rows):
    # Align text columns to the left and figures to the right
    widths = [max(len(str(cell)) for cell in column) for column in zip(heading, *rows)]
    figures = [all(re.match(r"^-?[0-9.]+$|^-$", str(row[index])) for row in rows) for index in range(len(heading))]
    lines = []
    for row in [heading] + rows:
        cells = [str(cell).rjust(width) if figure else str(cell).ljust(width)
                 for cell, width, figure in zip(row, widths, figures)]
        lines.append("  ".join(cells).rstrip())
    return lines


def write_report(path, arguments, spef, rows, ranked, above, flagged, sources):
    def tight(check):
        return sum(1 for row in flagged if row[check] is not None and row[check] < arguments.margin)

    lines = [
        f"Coupling screen of {arguments.level}",
        "",
        f"SPEF          {arguments.spef}",
        f"DEF           {arguments.def_file}",
        f"Slack         {sources}",
        "Share         coupling over the net's wire capacitance (ground plus coupling) in the SPEF, pins not included",
        f"Left out      supply nets, and nets under {arguments.floor:g} fF in all",
        f"Flagged       share at least {arguments.threshold:g}, and the worse of setup and hold slack "
        f"at the sinks under {arguments.margin:g} ps",
        f"Parallel run  same layer, centre lines more than 0.5 and at most {1 + TRACK_TOLERANCE:g} track pitches apart, "
        "length beside one neighbour summed over the layer",
        "",
        f"Nets in the SPEF                   {len(spef.nets)}",
        f"Ranked                             {len(ranked)}",
        f"Share at or over the threshold     {len(above)}",
        f"  with no constrained sink         {sum(1 for row in above if row['worst'] is None)}",
        f"Flagged                            {len(flagged)}",
        f"  on setup, on hold                {tight('setup')}, {tight('hold')}",
        f"Totals that differ from the *CAP   {spef.mismatches}",
        "",
        f"Worst {len(rows)} nets by share",
        "",
    ]
    heading = ["rank", "net", "total fF", "coupling fF", "share", "aggressor", "aggressor fF",
               "run um", "layer", "neighbour", "setup ps", "hold ps", "flag"]
    cells = []
    for rank, row in enumerate(rows, 1):
        run_length, layer, neighbour = row["run"]
        cells.append([rank, row["name"], f"{row['total']:.3f}", f"{row['coupling']:.3f}", f"{row['share']:.3f}",
                      row["aggressor"] or "-", number(row["aggressor_cap"], 3), f"{run_length:.2f}", layer, neighbour,
                      number(row["setup"]), number(row["hold"]), "FLAG" if row["flagged"] else "-"])
    lines += table(heading, cells)

    lines += ["", f"Flagged nets ({len(flagged)})", ""]
    if flagged:
        heading = ["net", "total fF", "share", "aggressor", "aggressor fF", "setup ps", "hold ps"]
        cells = [[row["name"], f"{row['total']:.3f}", f"{row['share']:.3f}", row["aggressor"] or "-",
                  number(row["aggressor_cap"], 3), number(row["setup"]), number(row["hold"])] for row in flagged]
        lines += table(heading, cells)
    else:
        lines.append("none")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="List the nets of a routed level with the largest coupling share, and flag those with "
                    "little slack at their sinks. Exits 1 when an input cannot be read, and 3 for flagged "
                    "nets with --fail-on-flag.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--slacks", action="append", default=[],
                        help="TSV with the columns net and setup_ps or hold_ps, instead of timing sessions")
    parser.add_argument("--timer", help="command that runs a Tcl script of the place-and-route tool")
    parser.add_argument("--netlist")
    parser.add_argument("--sdc")
    parser.add_argument("--platform")
    parser.add_argument("--macro-lib", action="append", default=[],
                        help="timing view of a macro, {corner} standing for SS or FF")
    parser.add_argument("--threshold", type=float, default=SHARE_THRESHOLD)
    parser.add_argument("--margin", type=float, default=SLACK_MARGIN)
    parser.add_argument("--floor", type=float, default=CAP_FLOOR)
    parser.add_argument("--listed", type=int, default=LISTED)
    parser.add_argument("--fail-on-flag", action="store_true")
    arguments = parser.parse_args()
    if not arguments.slacks and not (arguments.timer and arguments.netlist and arguments.sdc and arguments.platform):
        parser.error("give --slacks, or --timer with --netlist, --sdc and --platform")

    try:
        # Read the layout and the parasitics
        progress(f"reading the DEF {arguments.def_file}")
        layout = read_def(arguments.def_file)
        progress(f"{len(layout.names)} routed nets, {layout.segments} wire segments on {len(layout.index)} layer directions")
        progress(f"reading the SPEF {arguments.spef}")
        spef = read_spef(arguments.spef)
        progress(f"{len(spef.nets)} nets, {spef.mismatches} whose total differs from the sum of their capacitors")
        if layout.design and spef.design and layout.design != spef.design:
            raise ScreenError(f"the DEF is of {layout.design} and the SPEF of {spef.design}")

        # Rank by share, supply nets and small nets left out
        ranked = []
        for name, (total, ground, coupling, aggressors) in spef.nets.items():
            if name in layout.supplies or SUPPLY_NAMES.match(name) or total < arguments.floor:
                continue
            aggressor, aggressor_cap = max(aggressors.items(), key=lambda item: item[1], default=(None, None))
            ranked.append({"name": name, "total": total, "coupling": coupling, "share": coupling / total,
                           "aggressor": aggressor, "aggressor_cap": aggressor_cap})
        ranked.sort(key=lambda row: (-row["share"], row["name"]))
        above = [row for row in ranked if row["share"] >= arguments.threshold]
        rows = ranked[:arguments.listed]
        progress(f"{len(ranked)} nets of at least {arguments.floor:g} fF, {len(above)} with a share of "
                 f"{arguments.threshold:g} or more")

        # Find the slack at the sinks of every net that can be flagged or is listed
        wanted = sorted({row["name"] for row in above + rows})
        if arguments.slacks:
            slacks = read_slacks(arguments.slacks)
            sources = "from " + ", ".join(arguments.slacks)
        else:
            work = os.path.dirname(os.path.abspath(arguments.report))
            slacks = read_slacks(run_timer(arguments, spef.design or layout.design, wanted, work))
            sources = f"setup at SS and hold at FF with {arguments.sdc}, one timing session a corner"
        missing = [name for name in wanted if name not in slacks]
        if missing:
            raise ScreenError(f"no slack for {len(missing)} nets, first {missing[0]}")
        for row in above + rows:
            entry = slacks[row["name"]]
            row["setup"], row["hold"] = entry.get("setup_ps"), entry.get("hold_ps")
            known = [value for value in (row["setup"], row["hold"]) if value is not None]
            row["worst"] = min(known) if known else None
            row["flagged"] = (row["share"] >= arguments.threshold and row["worst"] is not None
                              and row["worst"] < arguments.margin)
        flagged = [row for row in above if row["flagged"]]

        # Measure parallel runs of the listed nets
        progress(f"measuring parallel runs of the worst {len(rows)} nets")
        for row in rows:
            row["run"] = parallel_run(layout, row["name"])
        missing = [row["name"] for row in rows if row["run"] is None]
        if missing:
            raise ScreenError(f"{len(missing)} listed nets are not in the DEF, first {missing[0]}")

        write_report(arguments.report, arguments, spef, rows, ranked, above, flagged, sources)
    except ScreenError as error:
        print(f"coupling: FAIL {error}", flush=True)
        return 1
    except (OSError, UnicodeDecodeError) as error:
        print(f"coupling: FAIL {error}", flush=True)
        return 1

    progress(f"report in {arguments.report}")
    print(f"coupling: {arguments.level}: flagged {len(flagged)} of the {len(above)} nets with a share of "
          f"{arguments.threshold:g} or more (sink slack under {arguments.margin:g} ps)", flush=True)
    if flagged and arguments.fail_on_flag:
        return 3
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Fill buffer clock gates in a netlist."""

import argparse
import re
import sys

MACRO = "fakeregfile_64x64"
CLOCK_PINS = ("rclk", "wclk")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "rdata_out", "rd_out"}
PASS_THROUGH = ("BUF", "INV", "HB")
GATE = "ICG"


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S)
    if not modules:
        sys.exit(f"check_fill_gates: no module in {path}")
    names = [name for name, _ in modules]
    if top not in names:
        sys.exit(f"check_fill_gates: no module {top} in {path}")
    if len(modules) > 1:
        sys.exit(f"check_fill_gates: {path} has {len(modules)} modules ({', '.join(names[:4])}); "
                 "the check reads a flat netlist")
    body = dict(modules)[top]

    # Split the module into statements and read each cell's pin connections
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            pins[pin] = net.strip()
        instances[name] = (cell, pins)
    inputs = set()
    for declaration in re.findall(r"\binput\s+([^;]*)", body):
        inputs.update(word for word in re.split(r"[\s,]+", re.sub(r"\[[^\]]*\]", " ", declaration)) if word)
    return instances, inputs


def drivers(instances):
    driven = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driven.setdefault(net, []).append((name, cell, pin))
    return driven


def trace(net, driven, instances, inputs):
    """The cells from a macro clock pin back to its gate or to the first cell that is not one."""
    path = []
    for _ in range(64):
        sources = driven.get(net, [])
        if len(sources) != 1:
            if net in inputs:
                return path + [f"port {net}"], False
            return path + [f"net {net} with {len(sources)} drivers"], False
        name, cell, pin = sources[0]
        path.append(f"{name} ({cell})")
        if cell.startswith(GATE):
            return path, True
        if not cell.startswith(PASS_THROUGH):
            return path, False
        net = instances[name][1].get("A", "")
    return path + ["more than 64 cells"], False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="l1d")
    parser.add_argument("--macros", type=int, default=4, help="fill buffer macros the netlist must hold")
    args = parser.parse_args()

    print(f"check_fill_gates: reading {args.netlist}")
    instances, inputs = read_netlist(args.netlist, args.top)
    driven = drivers(instances)
    macros = sorted(name for name, (cell, _) in instances.items() if cell == MACRO)
    print(f"check_fill_gates: {len(instances)} cells, {len(macros)} {MACRO} macros")
    failures = 0
    if len(macros) != args.macros:
        print(f"check_fill_gates: FAIL {len(macros)} {MACRO} macros, where the fill buffer has {args.macros}")
        failures += 1
    for macro in macros:
        pins = instances[macro][1]
        for pin in CLOCK_PINS:
            net = pins.get(pin)
            if not net:
                print(f"check_fill_gates: FAIL {macro}/{pin} is not connected")
                failures += 1
                continue
            path, gated = trace(net, driven, instances, inputs)
            verdict = "gated" if gated else "FAIL not gated"
            print(f"check_fill_gates: {verdict} {macro}/{pin}: {' <- '.join(path)}")
            failures += 0 if gated else 1
    if failures:
        print(f"check_fill_gates: FAIL {failures} fill buffer clock pins reach the root without a clock gate")
        return 1
    print(f"check_fill_gates: PASS every one of the {2 * len(macros)} fill buffer clock pins is behind a clock gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())

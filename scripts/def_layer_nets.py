#!/usr/bin/env python3
"""List the signal nets of a routed DEF that have wires or via pads on one layer.

A layout ECO that routes a partition again keeps these nets' wires as they are, so that its
wiring on the layer stays inside the released abstract's obstructions there.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("tcl", help="output: a Tcl list of net names")
    parser.add_argument("--layer", default="M6")
    args = parser.parse_args()
    text = open(args.def_file).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"def_layer_nets: FAIL no NETS section in {args.def_file}")
    number = args.layer.lstrip("M")
    below, above = int(number) - 1, int(number) + 1
    via = re.compile(rf"\b(?:VIA{below}{number}|VIA{number}{above}|via{below}_{number}|via{number}_{above})\w*")
    wire = re.compile(rf"(?:\+ ROUTED|NEW) {args.layer} ")
    names = []
    total = 0
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        total += 1
        if "+ USE POWER" in body or "+ USE GROUND" in body:
            continue
        if wire.search(body) or via.search(body):
            names.append(name)
    with open(args.tcl, "w") as handle:
        handle.write(f"# Written by scripts/def_layer_nets.py from {args.def_file}; do not edit\n")
        handle.write("set eco_keep_wires {\n")
        for name in names:
            handle.write("    {" + name + "}\n")
        handle.write("}\n")
    print(f"def_layer_nets: {len(names)} of {total} nets have wiring on {args.layer}")


if __name__ == "__main__":
    main()

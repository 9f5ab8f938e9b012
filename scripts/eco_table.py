#!/usr/bin/env python3
# Patch table for a layout ECO
"""Turn a synthesized patch module into the cells, nets and load moves of a layout ECO.

The module's inputs are nets of the routed design, by name, and each output stands for a
cut net: the loads of that net move to the output. Written as Tcl lists for the ECO script.
"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cone  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="report of eco_cone.py with the patch ports")
    parser.add_argument("--netlist", required=True, help="synthesized patch module")
    parser.add_argument("--prefix", required=True, help="prefix of the new cells and nets")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        patch = json.load(handle)["patch"]
    if patch.get("unequal"):
        raise SystemExit(f"eco_table: the patch leaves {len(patch['unequal'])} sinks unequal to the patched RTL")
    ports = patch["ports"]
    netlist = eco_cone.read_cell_netlist(args.netlist)

    # Name each net of the module in the routed design
    names = {}
    for port, net in ports["inputs"].items():
        names[port] = net
    for port in ports["outputs"]:
        names[port] = f"{args.prefix}_{port}"

    def routed(bit):
        if bit.startswith("1'b"):
            raise SystemExit(f"eco_table: constant {bit} on a patch cell; tie cells are not handled")
        return names.setdefault(bit, f"{args.prefix}_n{len(names)}")

    cells = []
    for master, name, pins in netlist["cells"]:
        connections = []
        for pin, bits in sorted(pins.items()):
            if len(bits) != 1:
                raise SystemExit(f"eco_table: pin {name}/{pin} has {len(bits)} bits")
            connections += [pin, routed(bits[0])]
        cells.append([f"{args.prefix}_{name.strip('_')}", master, connections])
    for left, right in netlist["assigns"]:
        for out, source in zip(left, right):
            if names.get(out) and names.get(source) and names[out] != names[source]:
                raise SystemExit(f"eco_table: assign of {out} to {source} is not handled")
            names[out] = routed(source)

    new_nets = sorted({net for _, _, conn in cells for net in conn[1::2]} - set(ports["inputs"].values()))
    moves = [[old, names[port]] for port, old in sorted(ports["outputs"].items())]
    inverted = {old: patch["cuts"][old][0] for old in ports["outputs"].values()}
    with open(args.tcl, "w") as out:
        out.write("# Written by scripts/eco_table.py from the synthesized patch; do not edit\n")
        out.write(f"set eco_prefix {args.prefix}\n")
        out.write("set eco_nets {\n" + "".join(f"    {n}\n" for n in new_nets) + "}\n")
        out.write("set eco_cells {\n" + "".join(
            f"    {{{name} {master} {{{' '.join(conn)}}}}}\n" for name, master, conn in cells) + "}\n")
        out.write("set eco_moves {\n" + "".join(f"    {{{old} {new}}}\n" for old, new in moves) + "}\n")
        out.write("set eco_inputs {\n" + "".join(f"    {n}\n" for n in sorted(set(ports['inputs'].values()))) + "}\n")
    print(f"eco_table: {len(cells)} cells, {len(new_nets)} new nets, {len(moves)} load moves "
          f"({sum(inverted.values())} of them from a complement), {len(ports['inputs'])} nets read")


if __name__ == "__main__":
    main()

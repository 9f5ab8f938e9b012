#!/usr/bin/env python3
# The [frozen] exceptions of a layout ECO's sign-off configuration
"""Write the cells that a layout ECO's patch removes into the except list of the [frozen]
table of its sign-off configuration, between the markers that this script owns.

The cells are those that the layout ECO's report lists as removed (the report of
scripts/eco_rectify.py, or the JSON report of eco/layout_eco_netlist.tcl). Start cells that the
ECO resized in place are not listed: sign-off's [frozen] check, keeping placement and clock
tree, takes a resized cell as no change and fails an exception that matches none (run 28). With --check, the configuration is
compared with the report and nothing is written; a difference fails.
"""

import argparse
import json
import sys

BEGIN = "# BEGIN except, written by scripts/eco_frozen_except.py from the patch's report; do not edit"
END = "# END except"


def block(cells):
    lines = [BEGIN, "except = ["]
    lines += [f'    "{name}",' for name in cells]
    lines += ["]", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="report of the ECO's removed (and resized) cells")
    parser.add_argument("--config", required=True, help="sign-off configuration with the markers")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open(args.report) as handle:
        report = json.load(handle)
    cells = sorted(report["cells_removed"])
    with open(args.config) as handle:
        text = handle.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"eco_frozen_except: {args.config} has no single pair of markers")
    start = text.index(BEGIN)
    end = text.index(END) + len(END)
    new = text[:start] + block(cells) + text[end:]
    if args.check:
        if new != text:
            sys.exit(f"eco_frozen_except: FAIL {args.config} does not list the {len(cells)} removed cells of {args.report}")
        print(f"eco_frozen_except: PASS {args.config} lists the {len(cells)} removed cells")
        return
    with open(args.config, "w") as handle:
        handle.write(new)
    print(f"eco_frozen_except: {len(cells)} removed cells written into {args.config}")


if __name__ == "__main__":
    main()

# Zeolite-L1D

Zeolite-L1D is the 64 KB virtually tagged, write-through L1 data cache of a GPU shader core,
built for ASAP7 at 1.05 GHz. It maps 16-bit global address-space IDs onto 4-bit local numbers
held in the tags, serves four load/store ports at up to four 32-byte sectors a cycle, and talks
to L2 over one request and one fill port. Four hardened bank partitions (`l1d_bank`, 4-way,
32 sets, eight 256x64 data SRAMs and four 32x46 tag SRAMs each) sit in a row along the north
edge of a 150 um strip, and the top (`l1d`) with its crossbars, context table, miss table and
fill buffer (four 64x64 register files) runs along the south edge. The design was rebanked
after the 256x128 data macro was withdrawn: no netlist, database or library list may reach it,
and the build fails if one does.

![Placed bank partition](runs/l1d_bank_placed.png)

The specification is in `doc/specification.rst`, the ports and ordering rules in
`doc/interface.rst`, the design review in `doc/design_review.rst` and the integration notes
in `doc/integration.rst`.

## Status

STATUS_TABLE

## Running it

| command | what it does |
|---|---|
| `make ci` | the test command: kit set-up and withdrawn-macro check, sign-off lock, design and bench checks on both levels, the partition through global placement with its checks, equivalence of that netlist, early sign-off on both levels, floorplan and scan targets |
| `make bench` | every testbench run in Verilator (`make bench-sim` in the simulator) |
| `make model` | the two protocol models (outside CI) |
| `make place-bank`, `make place-top` | each level through placement (the top also through global route) |

CI runs `.ci/run`, which calls `make ci` from a fresh clone.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The flow runs on OpenROAD-flow-scripts with the ASAP7
platform, KLayout and Verilator. Synthesis, place and route, simulation and equivalence run on
the tools named in `tools/README.rst`, with their versions and the step each one runs.

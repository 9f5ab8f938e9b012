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

![The routed strip: four partitions on the north edge, the fill buffer in the east column, the top's logic in the spine, its wires over the partitions on M6 and M7](runs/l1d_routed.png)

![A routed bank partition](runs/l1d_bank_routed.png)

The specification is in `doc/specification.rst`, the ports and ordering rules in
`doc/interface.rst`, the design review in `doc/design_review.rst` and the integration notes
in `doc/integration.rst`.

## Status

**Release 1.1 is commit b8ce73f, and both levels are signed off.** From a fresh clone of
that commit with an empty build folder, on 2026-12-22 from 11:27 to 12:55 UTC
(`runs/release_1_1.rst`), one `make signoff SIGNOFF_JOBS=12` and then one
`signoff run --release` on each level gave SIGNOFF PASS every time, and the clone did not
change between the first step and the last. The records of those runs land in the commit
that follows b8ce73f, which changes only `runs/` and this README.

- Partition: `make signoff` SIGNOFF PASS, 29 passed (`runs/l1d_bank_signoff_verdict.txt`);
  `signoff run --release` SIGNOFF PASS, 29 passed (`runs/l1d_bank_release_verdict.txt`).
  Scan shift and targets pass. Mutants 30 of 30 and 20 of 20: the bench's `parity` run
  now catches mutant 26 (`runs/mutant_survivors.rst`).
- Top: `make signoff` SIGNOFF PASS, 30 passed (`runs/l1d_signoff_verdict.txt`);
  `signoff run --release` SIGNOFF PASS, 30 passed (`runs/l1d_release_verdict.txt`). Flat
  timing across both levels meets every case (`runs/top_flat_timing.txt`), and all 40
  chains shift from the pins.
- `make signoff` exited with status 0 and ended with its summary of own checks: 6 passed,
  1 with listed misses only (the top's clock insertion, 485.1 ps against the own 381 ps,
  row `top_targets`), 0 failed. Its exit status fails only on a failure that
  `signoff/pending` does not list.
- Every stage database, DEF, netlist and SPEF of both levels has the recorded checksum
  (`runs/stage_checksums.txt`, now with the GDS sums of this run).
- `make latency-netlists` on the netlists of that run: hit latency 6 on all five cases;
  `make handoff` and `make handoff-trial` passed from the same clone.
- Still open (`signoff/pending`, the project's own rows, which the release run neither
  counts nor prints): the clock insertion; 5,254 tracks of global-route overflow after the
  tree (design review R8 asks for none; the detailed route is clean); the routed cell count
  against the plan. Crosstalk is a check that was not run (release notes below).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Peak throughput | at least 3,988 sectors per 1,000 cycles | 4,000 | bench `test=workload`, in each level's sign-off run of release 1.1's clean `make signoff` | b8ce73f |
| L2 request rate at full rate | one request a cycle | 1,000 requests per 1,000 cycles with the L2 always ready | bench `test=misses`, same runs | b8ce73f |
| Load-hit latency, uncontended | at most 6 cycles | 6 in every bench run | same runs | b8ce73f |
| Load-hit latency on every netlist | at most 6 cycles | 6 on the RTL and on every netlist of both levels of release 1.1 (run 19's top) | `make latency-netlists` in the release clone (`runs/hit_latency_netlists.rst`) | b8ce73f |
| Sustained rate under bank conflicts follows the queue depth | rises with depth | 2,901, 3,176 and 3,461 loads per 1,000 cycles at depth 2, 4 and 8 (built at 8) | `runs/queue_depth_rate.rst` | 41c5367 |
| Partition sign-off | SIGNOFF PASS | PASS, 29 passed; release run PASS, 29 passed | release 1.1's clean `make signoff` and `signoff run --release` | b8ce73f |
| Partition setup at SS, 0.952 ns, 5% derates | at least 0 | +30.6 ps | same | b8ce73f (layout of 8794cbd) |
| Partition hold at FF | at least 0 | +7.9 ps | same | b8ce73f |
| Partition static drop | at most 0.6% | 0.29% | same | b8ce73f |
| Partition power at the workload | no figure given | 43.36 mW (macros 37.08 mW); an estimate, the memories have typical views only | same | b8ce73f |
| Partition cells at synthesis | about 14,600 planned, at most 29,200 | 14,561 | same | b8ce73f |
| Partition utilization | 54% | 54.6% of the floorplan's core | same | b8ce73f |
| Partition clock insertion and skew at SS | no figure given | 202.1 ps and 23.8 ps | same | b8ce73f |
| Top sign-off | SIGNOFF PASS | PASS, 30 passed (drc 3 of 3, ir 2 of 2, record 18 of 18); release run PASS, 30 passed | release 1.1's clean `make signoff` and `signoff run --release` | b8ce73f |
| Top setup at SS, routed | at least 0 | +4.8 ps (sign-off); +16.0 ps (flow's extraction) | same; run 19 | b8ce73f |
| Top hold, routed | at least 0 | +10.7 ps (sign-off) | same | b8ce73f |
| Top static drop | at most 2.4% | 1.73% at the worst rail in release 1.1's clean run (ir, 2 of 2); 1.73% on VDD and 1.69% on VSS at the partitions on run 16, same grid, with the split by layer | same; `runs/top_16_partition_drop.rst` | b8ce73f |
| Top drc and lvs | no violation beyond a stock block's | drc 3 of 3, lvs 7 of 7 | same | b8ce73f |
| Flat timing across both levels | setup and hold met at SS and FF, both modes | every case met: +15.9 ps setup at SS, +10.5 ps hold at FF (func) | `make flat-timing-top` in release 1.1's clean run | b8ce73f |
| Scan | 8 chains a partition, 8 at the top, 40 at the pins | all 40 chains shift from the pins (top chains of 1,388 and 1,389 flops, partition chains of 599 and 600) | `make scan-sim-top` in release 1.1's clean run | b8ce73f |
| Top cells at synthesis | about 32,000 planned, at most 64,000 | 32,253 | same | b8ce73f |
| Top detailed route | no violations | 0 | run 19, rebuilt in release 1.1's clean run | b8ce73f |
| Top global route overflow | none (design review R8) | 5,254 tracks over the adjusted capacity after the tree's repair | same | b8ce73f |
| Top clock insertion and skew at SS | own target: insertion at most 381 ps, skew at most 47.6 ps | 485.1 ps (missed) and 34.3 ps (29.5 ps at FF) | `make check-targets-top` in release 1.1's clean run | b8ce73f |
| Strip aspect and channels | 5:1 to 6:1, channels at most 12 um | 795.3 x 150 um (5.30:1), 8 um channels | same | b8ce73f |
| Top SLVT share | at most 25% of instances | 23.3% (15,805 of 67,734 cells) | same | b8ce73f |
| Power at the workload | no figure given | 218.5 mW for the block, the partitions' own runs included; an estimate, since the memories have typical views only | sign-off power, run 19 | b8ce73f |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | each level's sign-off run, release 1.1's clean `make signoff` | b8ce73f |
| Mutants | sign-off's bars | top 29 of 30 and 17 of 20; partition 30 of 30 and 20 of 20; survivors in `runs/mutant_survivors.rst` | same; the release runs give the same | b8ce73f |
| Hand-off package and trial | every file read back and timed | top setup +16.0 ps (func), partition +26.9 ps (func) at SS from the package | `make handoff`, `make handoff-trial` in the release clone (`runs/handoff_trial.rst`) | b8ce73f |
| Protocol models | no error | no error: 2,076,461 and 596,260 states | `make model` | 5b44375 |
| Withdrawn 256x128 macro | reached by nothing | no netlist, database or library list reaches it | every CI run (15 steps passed in 607 s on a fresh clone of b8ce73f) | b8ce73f |

On this machine a whole run at 12 cores took about 6 minutes for the partition and 32 for
the top, and release 1.1's clean `make signoff` took 48 minutes in all
(`runs/release_1_1.rst`); the clean run of commit c675bff took 118 minutes on the machine
of that day (`runs/clean_signoff.rst`).

## Running it

| command | what it does |
|---|---|
| `make ci` | the test command: kit set-up and withdrawn-macro check, sign-off lock, design and bench checks on both levels, the partition through global placement with its checks, equivalence of that netlist, early sign-off on both levels, floorplan and scan targets |
| `make bench` | every testbench run in Verilator (`make bench-sim` in the simulator) |
| `make model` | the two protocol models (outside CI) |
| `make place-bank`, `make place-top` | each level through placement (the top also through global route) |
| `make signoff` | both levels from clean builds to GDS, then each level's own checks (scan shift, targets, flat timing at the top) and last its whole sign-off run |
| `make signoff-bank`, `make signoff-top` | the same for one level; the top takes the partition's current views |
| `make handoff` | LEF, Liberty at three corners, netlists, SPEF, GDS and plain SDC by mode of both levels, the kit set-up script and a manifest, in `build/handoff` |
| `make handoff-trial` | reads the hand-off folder back into fresh timing sessions, as a new user would, and times each level and mode at SS |
| `make latency-netlists` | the load-hit latency on the RTL and on the synthesized and routed netlists of both levels |
| `make flat-timing-top`, `make scan-sim-top`, `make check-targets-top` | the top's flat timing, its 40-chain scan shift and the targets that sign-off does not measure |
| `make census-top`, `make power-split-top` | the top's cells by the cause that put them there, at every saved stage, and its sign-off power by partition, cell class and threshold |
| `make coupling-screen-bank`, `make coupling-screen-top` | a screen of each level's routed parasitics for the nets with the most coupling, with the slack at their sinks (not a crosstalk analysis) |

CI runs `.ci/run`, which calls `make ci` from a fresh clone.

`make signoff` runs each level's own scripts first and the sign-off command's
whole run last, so that nothing writes a level's files after sign-off has
judged them. Every stage of it takes `REBUILD_THREADS`, which is 4, whatever
`THREADS` you give. Synthesis of the top at commit ebb7884 gave byte-identical
netlists at 4 and 6 threads, and the layout stages are pinned at 4 threads by
their settings. Each whole sign-off run takes `SIGNOFF_JOBS` cores, 8 unless
you give another count (for example `make signoff SIGNOFF_JOBS=12`). The
partition's own drop script was retired, because the sign-off command's ir
check judges the same drop. The specification (section Power grid and IR drop)
keeps the split of the 3% budget, 0.6% in a partition and 2.4% at the top.

## Release 1.1

Release 1.1 is commit b8ce73f; the commit after it holds the records of its runs
(`runs/release_1_1.rst`). It hands chip integration what `make handoff` writes from that
commit's clean build: the routed partition (LEF, Liberty at SS, TT and FF, netlist, SPEF and
GDS), the top's merged GDS, netlist and SPEF, plain SDC by mode for both levels, the kit
set-up script and a manifest (`runs/handoff_trial.rst`). The integration notes
(`doc/integration.rst`) give the outline, pins, supply, clock and budgets of this layout.

- Verdicts, all from one fresh clone of b8ce73f: partition SIGNOFF PASS, 29 passed, in
  `make signoff` and in `signoff run --release`; top SIGNOFF PASS, 30 passed, in both. Top
  setup +4.8 ps at SS and hold +10.7 ps; partition +30.6 ps and +7.9 ps. The release run
  gives no verdict on the project's own rows in `signoff/pending`; they stay open below.
- Listed misses (`signoff/pending`):
  - Clock insertion: the top's registers' mean insertion at SS is 485.1 ps against the
    own target of 381 ps (skew 34.3 ps, within 47.6 ps). The tree balances the top's
    registers to the partitions' registers, about 196 ps deep inside each partition,
    behind a trunk of 270 to 325 ps from the root mux in the middle of the strip; three
    attempts reached about 433 ps together (`runs/top_18_clock_attempts.rst`).
  - Route overflow: 5,254 tracks over the global router's adjusted capacity after the
    tree's repair (M2 2,380, M4 1,477, M6 1,369), most at x = 350 to 400 um around the
    channel between `u_bank1` and `u_bank2`, where design review R8 asks for none. The
    detailed route closed with no violations.
  - Cells: 67,734 standard cells after routing against 32,253 at synthesis, from setup and
    hold repair, input hold pads, slew repeaters and the clock tree; the plan expected far
    fewer.
- Not checked: crosstalk, neither repaired nor analysed at either level. The router's
  repairs against switching neighbours were left out because they added about 40,000
  buffers to the top (run record *Top run 09: repair volume, scan clock buffer and the fill
  buffer's grid*), and the sign-off command has no crosstalk analysis. Capture with
  `test_mode` high and `scan_en` low is not timed as a mode of its own.
- Changed since release 1.0 (runs 16 to 19): the L2 fill is registered at the pins, so a
  miss takes a cycle more; the L2 accept is registered beside it, so a store frees its slot
  and is acknowledged a cycle later; the partitions take M7 straps of their own (drop 4.77%
  to 1.73%); the fill buffer's M6 grid keeps off its macros' edge; the load/store field's
  pins stand 0.144 um apart; the routed repair keeps 15 ps of setup margin; the locked limits
  count each macro's power once; the bench has a `parity` run that makes tag parity errors
  through the tag macro's model, which catches partition mutant 26; and `make signoff` ends
  with a summary of the project's own checks and fails only on what is not listed.

## Release 1.0

Release 1.0 is commit e20020d. A clone may also carry the tag `v1.0` for it as
a convenience, but the tag does not travel with the repository, so the commit
names the release. Release 1.0 hands chip integration the routed partition (LEF,
Liberty at SS, TT and FF, netlist, SPEF and GDS), the top's merged GDS, netlist and SPEF,
plain SDC by mode for both levels and the kit set-up script, written by `make handoff`
with a manifest of each file, its level, corner or mode, checksum and the layout it came
from (`runs/handoff_trial.rst`). The integration notes (`doc/integration.rst`) give the
outline, pins, supply and feed points, clock and budgets of this layout.

- Partition: signed off. Its whole run gives SIGNOFF PASS with 28 checks passed, and `signoff run --release` gives SIGNOFF PASS with 29 (`runs/l1d_bank_release_verdict.txt`).
- Top: not signed off. Its whole run gives SIGNOFF FAIL (26 passed; slack open; ir and drc
  failed). `signoff run --release` was not run on the top: its whole run already shows
  open and failed items, and a release run takes as long, about 95 minutes.
- Open for the next release: the fill buffer's write window at the L2 fill pins, which
  registering the fill at the pins, merged after the release, removes (a cycle more of
  miss latency; run 15); `l2_req_ready` into the store acknowledgements; the static drop
  from the bumps to the partitions; the M6 bends of the fill buffer's grid; the clock
  insertion of 500.7 ps against the own target of 381 ps; and the global router's
  overflow after the tree. Crosstalk is a check that was not run, since it is
  neither repaired nor analysed at either level. The router's repairs against
  switching neighbours were left out because they added about 40,000 buffers
  to the top (run record *Top run 09: repair volume, scan clock buffer and the
  fill buffer's grid*), and the sign-off command has no crosstalk analysis.
- How it was built: the layouts, sign-off runs and hand-off of this release were made on
  the working build, the partition from commit 8794cbd and the top from commit b072792.
  `make signoff` and `make handoff` were not run from a clean checkout for this release;
  CI, which starts from a fresh clone with an empty HOME, passed on commit e44a778, the
  README of which differs from this one only in its CI figures.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The flow runs on OpenROAD-flow-scripts with the ASAP7
platform, KLayout and Verilator. Synthesis, place and route, simulation and equivalence run on
the tools named in `tools/README.rst`, with their versions and the step each one runs.

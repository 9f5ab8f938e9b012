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

**Release 1.2 is commit ae85e1a, cut in full: both levels are signed off by `make signoff`
and by `signoff run --release`.** From a fresh clone of that commit with an empty build
folder, from 21:09 UTC on 2026-12-22 to 01:14 UTC on 2026-12-23 (`runs/release_1_2.rst`),
one `make signoff SIGNOFF_JOBS=12` gave SIGNOFF PASS on both levels, `signoff run
--release` gave SIGNOFF PASS on the partition (29 passed) and on the top (30 passed), and the
clone did not change. The top's release run was first ended by the end of a session after 22
checks and then run again on the same build, whose stage checksums had not changed. The
records of these runs land in the two commits that follow ae85e1a's integration notes, which
change only `runs/` and this README. Release 1.1 stays commit b8ce73f; this job's baseline
is its layout, rebuilt unchanged from commit 6af6d27 at the start of the job
(`runs/top_20_cell_census.rst`).

- Partition: `make signoff` SIGNOFF PASS, 29 passed (`runs/l1d_bank_signoff_verdict.txt`);
  `signoff run --release` SIGNOFF PASS, 29 passed (`runs/l1d_bank_release_verdict.txt`).
  Scan shift and targets pass. Mutants 30 of 30 and 20 of 20.
- Top: `make signoff` SIGNOFF PASS, 30 passed (`runs/l1d_signoff_verdict.txt`), setup
  +6.9 ps at SS and hold +3.8 ps. Flat timing across both levels meets every case
  (`runs/top_flat_timing.txt`), and all 40 chains shift from the pins. `signoff run
  --release` SIGNOFF PASS, 30 passed (`runs/l1d_release_verdict.txt`), with the same
  figures.
- `make signoff` ended with its summary of own checks: 6 passed, 1 with listed misses only
  (the top's clock insertion, 402.1 ps against the own 381 ps, row `top_targets`), 0
  failed. Its exit status was not captured (`runs/release_1_2.rst`).
- `runs/stage_checksums.txt` holds this run's sums of every stage of both levels.
- `make latency-netlists`, `make handoff` and `make handoff-trial` passed from the same
  clone (figures in the table).
- Targets of the area and power recovery (issue of release 1.2). Power, slack, insertion
  and overflow come from the release run; the cell counts come from `make census-top` on
  run 21, whose DEF and netlist the release run rebuilt byte for byte:

  | Figure | Release 1.1 (run 19) | Target | Release 1.2 (run 21) |
  |---|---|---|---|
  | top standard cells after routing | 67,734 | at most 45,000 | 61,109 (missed) |
  | top hold and delay cells | 12,798 (counted in `runs/top_20_cell_census.rst`) | down by half | 7,209, down 44% (missed) |
  | block power at the workload | 218.55 mW | lower | 217.34 mW (top's own share 44.49 mW against 45.11) |
  | global route overflow after the tree | 5,254 | 0 | 8,558 (missed) |
  | registers' mean clock insertion at SS, skew | 485.1 ps, 34.3 ps | at most 381 ps, 47.6 ps | 402.1 ps (missed), 41.9 ps |
  | top sign-off setup at SS | +4.8 ps | at least +4.8 ps | +6.9 ps |

- Still open (`signoff/pending`, the project's own rows, which the release run neither
  counts nor prints): the clock insertion, the overflow and the cell count, each with its
  figure and what limits it; the hold cells are in the cell row. Each has had at least three
  attempts (`runs/top_18_clock_attempts.rst`, `runs/top_21_hold_and_clock.rst`,
  `runs/top_22_overflow_and_trunk.rst`), and none reached its target without missing
  another: the best overflow, 2,105 tracks, came with 5,229 more cells; the best hold count,
  6,781, with 2,614 more cells; a partition tree 23 ps shorter left the top's insertion at
  401.0 ps on a new placement. Crosstalk is not analysed; a screen of the routed parasitics
  stands in (release notes below).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Peak throughput | at least 3,988 sectors per 1,000 cycles | 4,000 | bench `test=workload`, in each level's sign-off run of release 1.2's clean `make signoff` | ae85e1a |
| L2 request rate at full rate | one request a cycle | 1,000 requests per 1,000 cycles with the L2 always ready | bench `test=misses`, same runs | ae85e1a |
| Load-hit latency, uncontended | at most 6 cycles | 6 in every bench run | same runs | ae85e1a |
| Load-hit latency on every netlist | at most 6 cycles | 6 on the RTL and on every netlist of both levels of release 1.2 (run 21's top) | `make latency-netlists` in the release clone (`runs/hit_latency_netlists.rst`) | ae85e1a |
| Sustained rate under bank conflicts follows the queue depth | rises with depth | 2,901, 3,176 and 3,461 loads per 1,000 cycles at depth 2, 4 and 8 (built at 8) | `runs/queue_depth_rate.rst` | 41c5367 |
| Partition sign-off | SIGNOFF PASS | PASS, 29 passed; release run PASS, 29 passed | release 1.2's clean `make signoff` and `signoff run --release` | ae85e1a |
| Partition setup at SS, 0.952 ns, 5% derates | at least 0 | +46.0 ps | same | ae85e1a |
| Partition hold at FF | at least 0 | +10.0 ps | same | ae85e1a |
| Partition static drop | at most 0.6% | 0.29% | same | ae85e1a |
| Partition power at the workload | no figure given | 43.21 mW; an estimate, the memories have typical views only | same | ae85e1a |
| Partition cells at synthesis | about 14,600 planned, at most 29,200 | 14,561 | same | ae85e1a |
| Partition utilization | 54% | 54.6% of the floorplan's core | same | ae85e1a |
| Partition clock insertion and skew at SS | no figure given | 169.8 ps and 19.5 ps (SLVT tree; 170.9 ps in its slow view) | same | ae85e1a |
| Top sign-off | SIGNOFF PASS | PASS, 30 passed (drc 3 of 3, ir 2 of 2, record 18 of 18); release run PASS, 30 passed | release 1.2's clean `make signoff` and `signoff run --release` | ae85e1a |
| Top setup at SS, routed | at least 0 (this job: at least +4.8 ps) | +6.9 ps (sign-off); +14.9 ps (flow's extraction) | same; run 21 | ae85e1a |
| Top hold, routed | at least 0 | +3.8 ps (sign-off) | same | ae85e1a |
| Top static drop | at most 2.4% | 1.73% at the worst rail in release 1.2's clean run (ir, 2 of 2); 1.73% on VDD and 1.69% on VSS at the partitions on run 16, same grid, with the split by layer | same; `runs/top_16_partition_drop.rst` | ae85e1a |
| Top drc and lvs | no violation beyond a stock block's | drc 3 of 3, lvs 7 of 7 | same | ae85e1a |
| Flat timing across both levels | setup and hold met at SS and FF, both modes | every case met: +14.1 ps setup at SS, +8.1 ps hold at FF (func) | `make flat-timing-top` in release 1.2's clean run | ae85e1a |
| Scan | 8 chains a partition, 8 at the top, 40 at the pins | all 40 chains shift from the pins (top chains of 1,388 and 1,389 flops, partition chains of 599 and 600) | `make scan-sim-top` in release 1.2's clean run | ae85e1a |
| Top cells at synthesis | about 32,000 planned, at most 64,000 | 32,253 | same | ae85e1a |
| Top detailed route | no violations | 0 | run 21, rebuilt in release 1.2's clean run | ae85e1a |
| Top global route overflow | none (design review R8) | 8,558 tracks over the adjusted capacity after the tree's repair (missed; 5,254 in release 1.1) | same | ae85e1a |
| Top clock insertion and skew at SS | own target: insertion at most 381 ps, skew at most 47.6 ps | 402.1 ps (missed; 485.1 ps in release 1.1) and 41.9 ps (31.4 ps at FF) | `make check-targets-top` in release 1.2's clean run | ae85e1a |
| Strip aspect and channels | 5:1 to 6:1, channels at most 12 um | 795.3 x 150 um (5.30:1), 8 um channels | same | ae85e1a |
| Top standard cells after routing (fill, decap and taps left out) | this job: at most 45,000 | 61,109 (missed; 67,734 in release 1.1) | `make census-top` on run 21 (`runs/top_21_hold_and_clock.rst`) | ae85e1a |
| Top hold and delay cells | this job: half of release 1.1's 12,798 | 7,209, down 44% (missed) | same | ae85e1a |
| Top SLVT share | at most 25% of instances | 24.5% (14,950 of 61,109 cells) | same | ae85e1a |
| Power at the workload | no figure given (this job: lower than 218.55 mW) | 217.34 mW for the block, the partitions' own runs included (218.55 mW in release 1.1); an estimate, since the memories have typical views only | sign-off power, release 1.2's clean run | ae85e1a |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | each level's sign-off run, release 1.2's clean `make signoff` | ae85e1a |
| Mutants | sign-off's bars | top 29 of 30 and 17 of 20; partition 30 of 30 and 20 of 20; survivors in `runs/mutant_survivors.rst` | same; the release runs give the same | ae85e1a |
| Hand-off package and trial | every file read back and timed | top setup +13.4 ps (func), partition +41.8 ps (func) at SS from the package | `make handoff`, `make handoff-trial` in the release clone (`runs/handoff_trial.rst`) | ae85e1a |
| Protocol models | no error | no error: 2,076,461 and 596,260 states | `make model` | 5b44375 |
| Withdrawn 256x128 macro | reached by nothing | no netlist, database or library list reaches it | every CI run (16 steps passed in 954 s on a fresh clone of ae85e1a, beside the release run) | ae85e1a |

On this machine a whole run at 12 cores took about 10 minutes for the partition and 71 for
the top in release 1.2's clean `make signoff` (its drc took 59 minutes and the timing
check's two audit sessions about an hour each, on one thread), against 32 for the top in release 1.1
(`runs/release_1_1.rst`, `runs/release_1_2.rst`).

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

## Release 1.2

Release 1.2 is commit ae85e1a; the commits after it hold the records of its runs
(`runs/release_1_2.rst`). It hands chip integration the same set of views as release 1.1,
written by `make handoff` from that commit's clean build. The block's function, ports, pin
positions on its load/store and L2 edges, outline and constraints are those of release
1.1, and the bench is release 1.1's, held by the lock. The integration notes give the new
clock figures and power.

- Verdicts, all from one fresh clone of ae85e1a: partition SIGNOFF PASS, 29 passed, in
  `make signoff` and in `signoff run --release`; top SIGNOFF PASS, 30 passed, in `make
  signoff` and in `signoff run --release`. Top setup +6.9 ps at SS and hold
  +3.8 ps; partition +46.0 ps and +10.0 ps. The release run gives no verdict on the
  project's own rows in `signoff/pending`; they stay open below.
- Changed since release 1.1, and why:
  - Both levels build their clock trees from SLVT buffers, the top's clock gates are SLVT
    ICGx4 cells, and the top's root mux takes `clk` straight from the buffer at the pin,
    where the tree builder had put two needless leaf buffers. The registers' mean insertion
    at SS fell from 485.1 to 402.1 ps, and the partition's own tree from 196.1 to 170.9 ps.
    The partition was signed off again on its new tree.
  - The routed repair no longer pads ends that already meet hold (its hold margin is just
    under zero). Together with the shorter clock, the top's hold and delay cells fell from
    12,798 to 7,209, those on scan hops from 5,367 to 1,330.
  - `make census-top` and `make power-split-top` count the top's cells by cause and split
    its sign-off power (`runs/top_20_cell_census.rst`); `make coupling-screen-bank` and
    `make coupling-screen-top` screen the routed parasitics for coupling
    (`runs/coupling_screen.rst`), and CI runs the screen's test.
- Tried after the cut and not adopted (`runs/top_22_overflow_and_trunk.rst`, with a reading
  of the overflow by `make route-reading-top`): the spine without its M2 rails (overflow
  9,532), harder swelling of crowded cells in global placement (overflow 2,105, the detailed
  route clean, but 66,338 cells), the partition's tree in four levels of BUFx16f and BUFx24
  with SLVT clock gates (169.8 to 146.8 ps in the partition; the top 377.2 ps on run 21's
  placement with skew 48.4 ps, 401.0 ps on a new one), the clock on M6 and M7 (388.5 ps,
  skew 61.1 ps), four settings of the tree builder, and the HB delay cells free for the
  global route's hold repair (6,781 hold and delay cells, 63,723 cells).
- Tried and not adopted (`runs/top_21_hold_and_clock.rst`): holding the 3,204 longest
  spine nets to M6 and M7 (the detailed route did not close), placement that keeps fewer of
  its trial buffers (setup missed into `u_bank0`, or 1,152 cells saved for a moved
  placement), an own H-tree to the partitions' clk pins (slower than the builder's tree
  once routed, and two partitions outside the skew window), and the HB delay cells free at
  every stage (more cells, more overflow).
- Listed misses (`signoff/pending`), with what limits each:
  - Clock insertion 402.1 ps against 381 ps: the partitions' clk pins are up to 390 um
    from the root mux, and the tree reaches them 228 to 267 ps after the clk pin, before
    the partition's own 170.9 ps.
  - Cells 61,109 against 45,000, and hold and delay cells down 44%, not half: 15,225 setup
    cells are repeaters on the spine's long nets, and 4,811 hold cells pad the inputs, whose
    minimum delay is 0 ps against the registers' mean.
  - Route overflow 8,558 tracks after the tree (5,254 in release 1.1), at both ends of the
    load/store field on M2, M4 and M6; the detailed route is clean. There the crossbars'
    wires (2,678 nets across x = 370 um) hold the spine's horizontal layers at 96 to 98%,
    while M6 above the partitions stays under 40% used from 40 um up, a detour the router
    does not take for wires that repeaters hold in the spine. No fix of this release acts
    on it, and the figure moves by thousands of tracks with the placement alone.
- Not checked: crosstalk is neither repaired nor analysed. The coupling screen flags 54
  nets of the top (46 on hold, the worst at 9.3 ps of hold with 58% of its capacitance in
  coupling) and 13 of the partition; it is a screen, not an analysis. Capture with
  `test_mode` high and `scan_en` low is not timed as a mode of its own. Top sign-off hold is
  narrower than in release 1.1 (+3.8 ps against +10.7 ps), since the routed repair's
  padding is gone.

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

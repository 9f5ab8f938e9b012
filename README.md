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

**Both levels give SIGNOFF PASS from one `make signoff` run of a clean checkout, but the
top misses its own clock insertion target, so `make signoff` exits with a failure.** The
run started on 2026-12-22 at 03:43 UTC from a fresh clone of commit c675bff with an empty
build folder (`make signoff SIGNOFF_JOBS=12`). During the top's whole sign-off run the clone
was fast-forwarded to commit fcebb3d, which changes only two documents and the top's timed
endpoint count in `runs/signoff.csv` (52,660, read on the same layout by sign-off's
constrained group); without it the record check would have compared against run 14's count,
2.1% away. The rebuild reproduced the recorded layouts exactly: every stage database, DEF
and netlist of both levels has the checksum of the working builds (`runs/stage_checksums.txt`;
a GDS carries its stream date).

- Partition: SIGNOFF PASS, 29 passed (`runs/l1d_bank_signoff_verdict.txt`), scan shift and
  targets pass.
- Top: SIGNOFF PASS, 30 passed (`runs/l1d_signoff_verdict.txt`). Flat timing across both levels meets
  every case, all 40 chains shift from the pins, and the targets pass except the clock
  insertion, 485.1 ps at SS against the own target of 381 ps. Three attempts on it reach
  about 433 ps and were not adopted (`runs/top_18_clock_attempts.rst`).
- `make handoff` and `make handoff-trial` from the same clone passed: every level and mode
  read, linked and timed at SS.
- Still open (`signoff/pending`): the clock insertion; 5,254 tracks of global-route overflow
  after the tree (design review R8 asks for none; the detailed route is clean); the routed
  cell count against the plan. Crosstalk is a check that was not run: it is neither repaired
  nor analysed at either level. Two mutants of the partition survive its sign-off run
  (`runs/mutant_survivors.rst`): 26 is visible at the pins but has no test from the pins yet,
  and 97 is argued equivalent without a proof.
- `signoff run --release` on the partition, in the same clone, gives SIGNOFF PASS with 29
  passed (`runs/l1d_bank_release_verdict.txt`). It was not run on the top (about 83 minutes),
  so release 1.1 is not cut.

Since release 1.0 (runs 16 to 19, `runs/top_16_partition_drop.rst` to
`runs/top_19_route_margin.rst`): the locked limits count each macro's power once, the
L2 fill is registered at the pins and the L2 accept is registered beside them (a store
frees its slot and acknowledgement entry a cycle later), the partitions take M7 straps of
their own astride their middles (drop 4.77% to 1.73%), the fill buffer's M6 straps keep off
its macros' edge, the load/store field's pins stand 0.144 um apart (run 17 failed detailed
routing at the old 0.096 um), and the routed repair keeps 15 ps of setup margin.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Peak throughput | at least 3,988 sectors per 1,000 cycles | 4,000 | bench `test=workload`, in each level's sign-off run of the clean `make signoff` | c675bff |
| L2 request rate at full rate | one request a cycle | 1,000 requests per 1,000 cycles with the L2 always ready | bench `test=misses`, same runs | c675bff |
| Load-hit latency, uncontended | at most 6 cycles | 6 in every bench run | same runs | c675bff |
| Load-hit latency on every netlist | at most 6 cycles | 6 on the RTL and on every netlist of both levels of release 1.0; not run on run 19's netlists | `make latency-netlists` (`runs/hit_latency_netlists.rst`) | b072792 |
| Sustained rate under bank conflicts follows the queue depth | rises with depth | 2,901, 3,176 and 3,461 loads per 1,000 cycles at depth 2, 4 and 8 (built at 8) | `runs/queue_depth_rate.rst` | 41c5367 |
| Partition sign-off | SIGNOFF PASS | PASS, 29 passed | clean `make signoff` | c675bff |
| Partition setup at SS, 0.952 ns, 5% derates | at least 0 | +30.6 ps | same | c675bff (layout of 8794cbd) |
| Partition hold at FF | at least 0 | +7.9 ps | same | c675bff |
| Partition static drop | at most 0.6% | 0.29% | same | c675bff |
| Partition power at the workload | no figure given | 43.36 mW (macros 37.08 mW); an estimate, the memories have typical views only | same | c675bff |
| Partition cells at synthesis | about 14,600 planned, at most 29,200 | 14,561 | same | c675bff |
| Partition utilization | 54% | 54.6% of the floorplan's core | same | c675bff |
| Partition clock insertion and skew at SS | no figure given | 202.1 ps and 23.8 ps | same | c675bff |
| Top sign-off | SIGNOFF PASS | PASS, 30 passed (drc 3 of 3, ir 2 of 2, record 18 of 18) | clean `make signoff` | c675bff (record at fcebb3d) |
| Top setup at SS, routed | at least 0 | +4.8 ps (sign-off); +16.0 ps (flow's extraction) | same; run 19 | c675bff |
| Top hold, routed | at least 0 | +10.7 ps (sign-off) | same | c675bff |
| Top static drop | at most 2.4% | 1.73% at the worst rail in the clean run (ir, 2 of 2); 1.73% on VDD and 1.69% on VSS at the partitions on run 16, same grid, with the split by layer | same; `runs/top_16_partition_drop.rst` | c675bff |
| Top drc and lvs | no violation beyond a stock block's | drc 3 of 3, lvs 7 of 7 | same | c675bff |
| Flat timing across both levels | setup and hold met at SS and FF, both modes | every case met in the clean run | `make flat-timing-top` in the clean run | c675bff |
| Scan | 8 chains a partition, 8 at the top, 40 at the pins | all 40 chains shift from the pins (top chains of 1,388 and 1,389 flops, partition chains of 599 and 600) | `make scan-sim-top` in the clean run | c675bff |
| Top cells at synthesis | about 32,000 planned, at most 64,000 | 32,253 | same | c675bff |
| Top detailed route | no violations | 0 | run 19, rebuilt in the clean run | c675bff |
| Top global route overflow | none (design review R8) | 5,254 tracks over the adjusted capacity after the tree's repair | same | c675bff |
| Top clock insertion and skew at SS | own target: insertion at most 381 ps, skew at most 47.6 ps | 485.1 ps (missed) and 34.3 ps (29.5 ps at FF) | `make check-targets-top` in the clean run | c675bff |
| Strip aspect and channels | 5:1 to 6:1, channels at most 12 um | 795.3 x 150 um (5.30:1), 8 um channels | same | c675bff |
| Top SLVT share | at most 25% of instances | 23.3% (15,805 of 67,734 cells) | same | c675bff |
| Power at the workload | no figure given | 218.5 mW for the block, the partitions' own runs included; an estimate, since the memories have typical views only | sign-off power, run 19 | c675bff |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | each level's sign-off run, clean `make signoff` | c675bff |
| Mutants | sign-off's bars | top 29 of 30 and 17 of 20; partition 29 of 30 and 19 of 20; survivors in `runs/mutant_survivors.rst` | same | c675bff |
| Hand-off package and trial | every file read back and timed | top setup +16.0 ps (func), partition +26.9 ps (func) at SS from the package | `make handoff`, `make handoff-trial` in the clean clone | fcebb3d |
| Protocol models | no error | no error: 2,076,461 and 596,260 states | `make model` | 5b44375 |
| Withdrawn 256x128 macro | reached by nothing | no netlist, database or library list reaches it | every CI run (14 steps passed in 934 s on a fresh clone of 57391aa) | 57391aa |

A whole run at 12 cores took 12 minutes for the partition and 83 minutes for the top;
the clean `make signoff` took 118 minutes in all (`runs/clean_signoff.rst`).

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

Release 1.1 is not cut yet. Its layouts are those of the clean `make signoff` above, and
both levels are signed off. `signoff run --release` passes on the partition, but has not
been run on the top. The release notes will follow that run.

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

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

**Release 1.0 hands over a partition that is signed off and a top that is not.** The top's
whole sign-off run on the released layout gives SIGNOFF FAIL: setup misses by 24.8 ps at SS
on 20 ends and hold by 8.8 ps at FF on 70 ends, all at the L2 port, the static drop from the
bumps to the partitions is 6.30% on VDD against 2.4%, and drc finds 24 bends of M6 over the
fill buffer. These and the top's other misses are listed in `signoff/pending` with their
causes, and the release notes below say what is open.

The bank partition is signed off: its whole run on the routed partition of commit 8794cbd,
run again at commit 3eb4ab9, gives SIGNOFF PASS with 28 checks passed
(`runs/l1d_bank_signoff_verdict.txt`).

The top of release 1.0 is run 14 (`runs/top_14_release_candidate.rst`), the layout that
commit b072792 builds. Since the first full pass (run 08, -170.6 ps on 975 ends) the
router's repairs against switching neighbours were left out, the chains were stitched
again by clock leaf, the L2 request port got a two-entry queue and the port heads and
store slots open their clock gates from registers, the fill buffer got its own supply
straps and feed points, and the top's supply was trimmed out of the partitions
(`runs/top_09_repair_volume.rst` to `runs/top_14_release_candidate.rst`). The RTL freeze
of commit 070e6ad was followed by those two changes of the top's RTL, each with the timing
report as its reason (specification, section RTL freeze).

After release 1.0, the branch that registers the L2 fill at the pins was merged (commit
99b65f0): the fill buffer is written a cycle after the fill, so a miss takes one cycle
more and the hit latency is unchanged. Its top, run 15 (`runs/top_15_fill_register.rst`),
meets hold in sign-off and misses setup only on `l2_req_ready`, by 15.5 ps, but it has had
no whole run yet; the figures below are those of release 1.0.

The top's whole sign-off run on run 14 (`runs/l1d_signoff_verdict.txt`, 5,718 s) printed
every group: 26 passed, slack is open on the listed misses, and ir and drc fail. Its drop
check was the first with the partitions drawing their own run's power (about 70 mW each),
and fed each bump at one point; with each bump fed over its 16 um pad, as
`signoff/l1d.toml` now gives it, the drop reads 4.77% on VDD and 4.68% on VSS, still over
the top's share. Registering the L2 fill at the pins, merged after the release, meets hold at those pins
in run 15.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Peak throughput | at least 3,988 sectors per 1,000 cycles | 4,000 | bench `test=workload`, in each level's sign-off run | b072792 |
| L2 request rate at full rate | one request a cycle | 1,000 requests per 1,000 cycles with the L2 always ready | bench `test=misses`, same runs | b072792 |
| Load-hit latency, uncontended | at most 6 cycles | 6 in every bench run; 6 on the RTL and on every netlist of both levels | same runs; `make latency-netlists` (`runs/hit_latency_netlists.rst`) | b072792 |
| Sustained rate under bank conflicts follows the queue depth | rises with depth | 2,901, 3,176 and 3,461 loads per 1,000 cycles at depth 2, 4 and 8 (built at 8) | `runs/queue_depth_rate.rst` | 41c5367 |
| Partition sign-off | SIGNOFF PASS | PASS, 28 checks passed | `runs/l1d_bank_signoff_verdict.txt` | 3eb4ab9 (layout of 8794cbd) |
| Partition setup at SS, 0.952 ns, 5% derates | at least 0 | +30.6 ps | same | 8794cbd |
| Partition hold at FF | at least 0 | +7.9 ps | same | 8794cbd |
| Partition static drop | at most 0.6% | passes (sign-off ir, 2 of 2) | same | 8794cbd |
| Partition cells at synthesis | about 24,000 planned | 14,561 (specification, section Size, gives the cells by unit) | same | 8794cbd |
| Partition utilization | 54% | 54.6% of the floorplan's core | same | 8794cbd |
| Partition clock insertion and skew at SS | no figure given | 202.1 ps and 23.8 ps | same | 8794cbd |
| Scan | 8 chains a partition, 8 at the top, 40 at the pins | all 40 chains shift from the pins on the routed netlists (top chains of 1,355 and 1,356 flops, partition chains of 599 and 600) | `make scan-sim-top`, run 14 | b072792 |
| Top cells at synthesis | 16,000 to 20,000 planned | 31,740 (specification, section Size) | synthesis of run 14 | b072792 |
| Top detailed route | no violations | 0 | run 14 | b072792 |
| Top global route overflow | none (design review R8) | 8,121 tracks over the adjusted capacity after the tree's repair, on edges with free tracks | run 14 | b072792 |
| Top setup at SS, routed | at least 0 | -24.8 ps on 20 ends (sign-off); -21.9 ps (flow's extraction) | whole sign-off run of run 14 | b072792 |
| Top hold at FF, routed | at least 0 | -8.8 ps on 70 ends (functional), -4.1 ps on 18 (shift), all at the fill buffer's write pins | same | b072792 |
| Top static drop | at most 2.4% | VDD 6.30%, VSS 5.88% at the partitions with each bump fed at one point (whole run); 4.77% and 4.68% with each bump fed over its 16 um pad (`signoff run --only ir`) | same | b072792 |
| Top clock insertion and skew at SS | own target: insertion at most 381 ps, skew at most 47.6 ps | 500.7 ps and 31.0 ps (20.5 ps at FF) | `make check-targets-top`, run 14 | b072792 |
| Strip aspect and channels | 5:1 to 6:1, channels at most 12 um | 795.3 x 150 um (5.30:1), 8 um channels | same | b072792 |
| Top SLVT share | at most 25% of instances | 24.4% (14,776 of 60,596 cells) | same | b072792 |
| Flat timing across both levels | setup and hold met at SS and FF, both modes | setup -11.9 ps at SS; hold -8.1 ps (functional) and -3.5 ps (shift) at FF | `runs/top_flat_timing.txt` | b072792 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 passed, slack open, ir and drc failed (24 'M6 may not bend' over the fill buffer) | `runs/l1d_signoff_verdict.txt` | b072792 |
| Power at the workload | no figure given | 331.7 mW for the block, the partitions' own runs included; an estimate, since the memories have typical views only and their power is what Liberty and the specification's per-macro figures give | same | b072792 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage, in each level's run | b072792 |
| Mutants | sign-off's bars | 29 of 30 and 17 of 20 (top); the four survivors get no test, three proved equivalent at the pins (`runs/mutant_survivors.rst`) | each level's sign-off run | b072792 |
| Protocol models | no error | no error: 2,076,461 and 596,260 states | `make model` | 5b44375 |
| Withdrawn 256x128 macro | reached by nothing | no netlist, database or library list reaches it | `runs/withdrawn_check.rst`, every CI run (14 steps passed in 901 s on a fresh clone) | e44a778 |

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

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

## Targets and results

Sign-off below is release 1.2's clean `make signoff` from a fresh clone, whose build has run
21's DEF and netlist byte for byte, and the release run is `signoff run --release` on that
build. Targets marked (R) are those of release 1.2's area and power recovery, not of the
specification. The top's overflow, cell, hold-cell and clock targets are in the release notes, with run 23's
wire plan (section Wire plan of the spine).

| Figure | Target | Measured | Run | Commit |
|---|---|---|---|---|
| Peak throughput | at least 3,988 sectors per 1,000 cycles | 4,000 | bench `test=workload`, sign-off | ae85e1a |
| L2 request rate | one request a cycle, the four ports missing in four different banks, L2 always ready | 1,000 requests per 1,000 cycles | bench `test=misses`, sign-off | ae85e1a |
| Load-hit latency, uncontended | at most 6 cycles | 6 in every bench run and on every netlist | sign-off, `make latency-netlists` | ae85e1a |
| Rate under bank conflicts | rises with queue depth | 2,901, 3,176 and 3,461 loads per 1,000 cycles at depth 2, 4 and 8 (built at 8) | `runs/queue_depth_rate.rst` | 41c5367 |
| Sign-off | SIGNOFF PASS | partition 29 passed, top 30 passed | sign-off, release run | ae85e1a |
| Setup at SS, 0.952 ns | at least 0 | partition +46.0 ps, top +6.9 ps | sign-off | ae85e1a |
| Hold | at least 0 | partition +10.0 ps at FF, top +3.8 ps | sign-off | ae85e1a |
| Static drop | partition at most 0.6%, top 2.4% | partition 0.29%, top 1.73% | sign-off | ae85e1a |
| Cells at synthesis | partition at most 29,200, top 64,000 | partition 14,561, top 32,253 | sign-off | ae85e1a |
| Partition utilization | 54% | 54.6% | sign-off | ae85e1a |
| Top drc and lvs | no violation beyond a stock block's | drc 3 of 3, lvs 7 of 7 | sign-off | ae85e1a |
| Flat timing, both levels | met at SS and FF, both modes | every case, +14.1 ps setup at SS, +8.1 ps hold at FF (func) | `make flat-timing-top`, sign-off | ae85e1a |
| Scan | 8 chains a partition, 8 at the top, 40 at the pins | all 40 shift from the pins | `make scan-sim-top`, sign-off | ae85e1a |
| Top detailed route | no violations | 0 | run 21 | ae85e1a |
| Strip aspect and channels | 5:1 to 6:1, at most 12 um | 5.30:1, 8 um | sign-off | ae85e1a |
| Top SLVT share | at most 25% | 24.5% | `make census-top`, run 21 | ae85e1a |
| Block power at the workload | below release 1.1's 218.55 mW (R) | 217.34 mW (estimate) | sign-off | ae85e1a |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off | ae85e1a |
| Mutants | sign-off's bars | top 29 of 30 and 17 of 20, partition 30 of 30 and 20 of 20 | sign-off, release run | ae85e1a |
| Hand-off package | every file read back and timed | setup at SS, top +13.4 ps, partition +41.8 ps (func) | `make handoff-trial` | ae85e1a |
| Protocol models | no error | no error in 2,076,461 and 596,260 states | `make model` | 5b44375 |
| Withdrawn 256x128 macro | reached by nothing | reached by nothing | every CI run | ae85e1a |

## Status

Release 1.3, commit 4afaaf7, is current. A clean `make signoff` from a fresh clone of commit
c67ccaf, which changes only this README after 4afaaf7, rebuilt both releases and ended with 13
own checks passed, 2 listed misses and none failed, and both levels' release runs (`signoff run
... --release`) give SIGNOFF PASS (`runs/release_1_3.rst`). Release 1.3's levels are new runs of
their flows on the patched RTL, where the requirements ask for ECOs on release 1.2's routed
databases, so its partition is not held to the ECO's own targets, and misses two of them (below).
The layout ECOs of run 28 are those ECOs: E1 on release 1.2's routed partition and E2 on release
1.2's routed top with the partition ECO's views. The partition's gives SIGNOFF PASS in its whole
sign-off run, meets every ECO target, moves no start cell and keeps its M6 inside release 1.2's
abstract, so the top's wires over it stay legal; the top's gives SIGNOFF PASS too (31 checks) and meets its setup and hold targets, but its block power at the workload, 230.89 mW, is over release 1.2's 217.34 mW (listed, `eco_layout_power`). They were signed off in
the working build, not cut from a fresh clone, so release 1.3 stays as cut, and the top's ECO
holds E1 and E2 alone, without E3 and E4 (`runs/eco_28_layout_ecos.rst`). Release 1.2, commit
ae85e1a, stays buildable and signed off. `signoff/pending` lists the targets that stay open with
what limits them. Crosstalk is not analysed, and a screen of the routed parasitics stands in.
The release notes (`doc/release_notes.rst`) give the detail and the history of every release.
The specification, the interface document, the design review and the integration notes are in
`doc/` beside them.

The table above gives release 1.2's figures, and release 1.3's follow below. Release 1.1 is
commit b8ce73f, and release 1.0 is commit e20020d.

### Release 1.3

Release 1.3 fixes four faults of the frozen RTL (design review, rows E1 to E4): E1 let a one-read
tag parity error leave a line in two ways of a set, so that a load could return another line's
data with status OK; E2 made the miss table withhold its last free entry; E3 let two ports that
present new global IDs back to back hold off the other two without bound; E4 left the fill
buffer's register files clocked in every cycle. The fixes are patches in `eco/` that make applies
to copies of `rtl/` and `tb/`, which stay as frozen (`runs/eco_25_changes.rst`,
`runs/eco_26_release_1_3.rst`). The ECO's own targets come from its issue; the layout ECOs'
configurations (`signoff/l1d_bank_layout_eco.toml`, `signoff/l1d_layout_eco.toml`) hold them as goals.

| Figure | Target (the ECO's own) | Release 1.3 (new runs) | Layout ECOs, run 28 (partition E1; top E2) | Run | Commit |
|---|---|---|---|---|---|
| Extended bench runs | fail on release 1.2's RTL and netlists, pass on the fixed ones | `parity`, `misses`, `recycle` fail on 1.2 and pass on 1.3's routed netlists | `parity`, `misses` fail on 1.2's routed netlists and pass on both layout ECOs' | run 26; run 28, `make eco-bench-netlists-layout` | 048dfe6; 1c54ae9 |
| Sign-off | SIGNOFF PASS, same limits | partition 30, top 31 passed in the release runs; `make signoff` from a fresh clone | partition SIGNOFF PASS, 30 passed; top SIGNOFF PASS, 31 passed (working build, no release run) | release runs; run 28 | c67ccaf; 1c54ae9 |
| Equivalence with the patched RTL | every netlist equal | pass at both levels | pass at both levels (top: the RTL with E1 and E2) | sign-off equiv | c67ccaf; 1c54ae9 |
| Cells moved | 0 | (new runs) | 0 at both levels | sign-off frozen | 1c54ae9 |
| Cells added, removed, sized; nets rerouted | within the budget the specification derives | (new runs) | partition 886, 179, 269 (threshold swaps), 2,412 nets; top 36, 9, 0, 111 nets; within the budgets (specification, section Engineering changes) | run 28 | 1c54ae9 |
| Partition setup at SS, hold | at least +44.0 ps, +8.0 ps | +42.2 ps, +4.3 ps (both missed) | +50.5 ps, +9.3 ps | release run; run 28 | c67ccaf; 1c54ae9 |
| Top setup at SS, hold | at least +4.9 ps, +1.8 ps | +6.7 ps, +4.4 ps | +8.8 ps, +3.8 ps | release run; run 28 | c67ccaf; 1c54ae9 |
| M6 over the partitions | the top's routing stays legal | (new LEF, new top route) | partition M6 metal inside release 1.2's M6 obstructions: 0 pieces outside (run 27: 24,679) | `make eco-abstract-contract` | 1c54ae9 |
| Load-hit latency | 6 on every netlist | 6 on all five | 6 on all four | `make latency-netlists` | c67ccaf; 1c54ae9 |
| Scan | chains shift from the pins | all 40 | all 40 | `make eco-scan-sim-top-layout` | c67ccaf; 1c54ae9 |
| Flat timing, both levels | met at SS and FF, both modes | every case | every case | `make eco-flat-timing-top-layout` | c67ccaf; 1c54ae9 |
| Block power at the workload | no higher than 217.34 mW | 211.08 mW (estimate) | 230.89 mW (estimate), over the target (listed); partition 44.24 mW (release 1.2: 43.21 mW) | release runs; run 28 | c67ccaf; 1c54ae9 |
| Static drop | partition at most 0.6%, top 2.4% | 0.29%, 1.76% | 0.29%, 1.81% | release runs; run 28 | c67ccaf; 1c54ae9 |
| Fill buffer clock pins | every pin behind a clock gate | 8 of 8 (release 1.2: 0 of 8) | 0 of 8: E4 is not in the layout ECO | `make eco-check-fill-gates-routed` | c67ccaf |
| Coupling screen, flagged nets | compared with release 1.2 (13 and 54) | partition 40, top 4 | partition 10, top 65 | `make coupling-screen-bank`, `-top` | 1c54ae9 |
| Top clock insertion at SS | at most 381 ps | 379.3 ps, skew 45.2 ps | 402.1 ps, release 1.2's tree (listed, `top_targets`) | `make eco-check-targets-top-layout` | c67ccaf; 1c54ae9 |
| Partition clock skew at SS | at most 30 ps | 31.1 ps (listed miss) | 21.4 ps (release 1.2: 19.5 ps) | `make eco-check-targets-bank`, `-bank-layout` | c67ccaf; 1c54ae9 |

![Release 1.3's routed top](runs/l1d_1_3_routed.png)

`make eco-signoff` builds both levels of release 1.3 and runs their own checks and whole
sign-off runs, and `make eco-layout-signoff` then builds both layout ECOs of run 28 from release
1.2's routed databases and runs theirs; `make signoff` runs both after release 1.2's.
`make eco-handoff`, `make eco-handoff-trial` and `make eco-latency-netlists` run the hand-off, its
trial and the latency runs on release 1.3's files; release 1.3's cut ran the release 1.2 targets
with those files named on the command line (`runs/release_1_3.rst`).

![The layout ECO of E1 on release 1.2's routed partition (run 28)](runs/l1d_bank_layout_eco.png)

![The layout ECO of E2 on release 1.2's routed top (run 28)](runs/l1d_layout_eco.png)

## Running it

| command | what it does |
|---|---|
| `make ci` | the test command: kit set-up and withdrawn-macro check, sign-off lock, design, bench, mutant and coverage checks on both levels of release 1.2 and of release 1.3's patched RTL and bench, the partition through global placement with its checks, equivalence of that netlist, early sign-off on both levels, floorplan and scan targets, the fill buffer clock gate check and the four-state reset check of the patched RTL |
| `make bench` | every testbench run in Verilator (`make bench-sim` in the simulator) |
| `make model` | the two protocol models (outside CI) |
| `make place-bank`, `make place-top` | each level through placement (the top also through global route) |
| `make signoff` | both levels from clean builds to GDS, then each level's own checks (scan shift, targets, flat timing at the top) and last its whole sign-off run, for release 1.2 and then for release 1.3 |
| `make eco-signoff` | release 1.3 alone: the patched RTL through both levels' layouts, their own checks and whole sign-off runs |
| `make eco-bench` | every testbench run on release 1.3's patched RTL with the patched bench |
| `make eco-bank-final`, `make eco-signoff-bank-layout` | the partition's layout ECO of E1 on release 1.2's routed database, to GDS, and its whole sign-off run |
| `make eco-handoff`, `make eco-handoff-trial`, `make eco-latency-netlists` | the hand-off, its trial and the latency runs on release 1.3's files |
| `make eco-check-fill-gates`, `make eco-four-state` | release 1.3's fill buffer clock gates in its synthesized top, and its four-state reset check |
| `make signoff-bank`, `make signoff-top` | the same for one level; the top takes the partition's current views |
| `make handoff` | LEF, Liberty at three corners, netlists, SPEF, GDS and plain SDC by mode of both levels, the kit set-up script and a manifest, in `build/handoff` |
| `make handoff-trial` | reads the hand-off folder back into fresh timing sessions, as a new user would, and times each level and mode at SS |
| `make latency-netlists` | the load-hit latency on the RTL and on the synthesized and routed netlists of both levels |
| `make flat-timing-top`, `make scan-sim-top`, `make check-targets-top` | the top's flat timing, its 40-chain scan shift and the targets that sign-off does not measure |
| `make census-top`, `make power-split-top` | the top's cells by the cause that put them there, at every saved stage, and its sign-off power by partition, cell class and threshold |
| `make coupling-screen-bank`, `make coupling-screen-top` | a screen of each level's routed parasitics for the nets with the most coupling, with the slack at their sinks (not a crosstalk analysis) |

CI runs `.ci/run`, which calls `make ci` from a fresh clone. On a fresh clone of commit cbde406 with an empty HOME, its 21 steps passed in 1,106 s, within the aim of 20 minutes.

`make signoff` runs each level's own scripts first and its whole sign-off run last, so that
nothing writes a level's files after sign-off has judged them. Every stage takes
`REBUILD_THREADS` (4) whatever `THREADS` you give. Synthesis of the top at commit ebb7884
gave byte-identical netlists at 4 and 6 threads, and the layout settings pin 4 threads. A
whole sign-off run takes `SIGNOFF_JOBS` cores, 8 by default. The partition's own drop script
was retired, because the sign-off command's ir check judges the same drop. The specification
(section Power grid and IR drop) splits the 3% budget between the two levels.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The flow runs on OpenROAD-flow-scripts with the ASAP7
platform, KLayout and Verilator. `tools/README.rst` names the tools of synthesis, place and
route, simulation and equivalence, with their versions and the step each one runs.

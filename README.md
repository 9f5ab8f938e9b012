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

The RTL is frozen at commit 070e6ad, with the partition outline of 185.328 x 93 um
(54.6% utilized) stated for the locked limits (specification, section RTL freeze).

The bank partition is signed off: `make signoff` rebuilt it from synthesis at commit
8794cbd and `signoff run` gave SIGNOFF PASS with 27 checks passed
(`runs/l1d_bank_signoff_verdict.txt`). The top has been taken from synthesis through
placement, clock tree, routing, GDS and the sign-off command, but it is not signed
off: its spine now routes, yet its timing does not close. Every miss stands in
`signoff/pending` with its figure and cause.

The top's first full pass (`runs/top_08_first_signoff.rst`) ran `make signoff-top` at
commit c7bf645: synthesis, placement, clock tree, routing with a routed repair, GDS and
`signoff run`, then the project's own checks. Its spine now routes, with 11 violations
left on the supply over partition 0, but setup at SS misses by 170.6 ps. The top's sign-off
run did not finish before this landing: 21 of its groups printed and 4 failed (structure,
electrical, slack and ir), while drc, mutants and the constraint audits were still running,
and it was stopped with the session. The structure failure, 18 address
bits that the specification leaves unread, has since been listed with its reason and
passes `signoff run --only structure`. The spine relief that made it routable, and what it cost, is in
`runs/top_07_spine_congestion.rst`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Peak throughput | at least 3,988 sectors per 1,000 cycles | 4,000 | bench `test=workload`, in the partition's sign-off run | 8794cbd |
| Load-hit latency, uncontended | at most 6 cycles | 6 in every run | every bench run, in the same sign-off run | 8794cbd |
| Sustained rate under bank conflicts follows the queue depth | rises with depth | 2,901, 3,176 and 3,461 loads per 1,000 cycles at depth 2, 4 and 8 (built at 8) | `runs/queue_depth_rate.rst` | 41c5367 |
| Partition sign-off | SIGNOFF PASS | PASS, 27 checks passed | `runs/l1d_bank_signoff_verdict.txt` | 8794cbd |
| Partition setup at SS, 0.952 ns, 5% derates | at least 0 | +30.6 ps | same | 8794cbd |
| Partition hold at FF | at least 0 | +7.9 ps | same | 8794cbd |
| Partition static drop | at most 0.6% | 0.39% (sign-off), 0.25% VDD and 0.24% VSS (own check) | same | 8794cbd |
| Partition cells at synthesis | about 24,000 (ceiling 48,000) | 14,561 | same | 8794cbd |
| Partition utilization | 54% | 54.6% of the floorplan's core (sign-off reads 87.8% of the rows left beside the channel blockages) | same | 8794cbd |
| Partition clock insertion and skew at SS | no figure given | 202.1 ps and 23.8 ps | same | 8794cbd |
| Scan | 8 chains a partition, 8 at the top, 40 at the pins | partition: 8 chains of 599 to 600 flops shifted through; top: all 40 chains shifted through from the pins on the routed netlist (8 of 1,305 to 1,306 flops in the top) | same; `runs/top_08_first_signoff.rst` | c7bf645 |
| Top cells at synthesis | 16,000 to 20,000 (ceiling 32,000) | 30,938 | synthesis of the top, in the top's sign-off run | c7bf645 |
| Top setup at SS after placement | no worse than -48 ps | -45.7 ps | `runs/top_08_first_signoff.rst` | c7bf645 |
| Top global route overflow at placement | none | 602 tracks (5,807 before the spine relief) | `runs/top_07_spine_congestion.rst` | c7bf645 |
| Top detailed route | no violations | 11, all on the supply over partition 0 | `runs/top_08_first_signoff.rst` | c7bf645 |
| Top setup at SS, routed | at least 0 | -170.6 ps (sign-off), -208.2 ps (flow's own extraction) | same | c7bf645 |
| Top hold at FF, routed | at least 0 | +1.6 ps (sign-off, functional mode; +2.0 ps in shift); flat timing -11.1 ps | same | c7bf645 |
| Top static drop | at most 2.4% | own check: VDD 2.20%, VSS 1.71% from the bumps; sign-off: VDD 4.93%, VSS 3.49% at the fill buffer in the east column | same | c7bf645 |
| Top clock insertion and skew at SS | own target: insertion at most 381 ps, skew at most 47.6 ps | 491.0 ps and 77.8 ps on the routed wires | same | c7bf645 |
| Strip aspect and channels | 5:1 to 6:1, channels at most 12 um | 795.3 x 150 um (5.30:1), 8 um channels | `make check-targets-top`, same run | c7bf645 |
| Top SLVT share | at most 25% of instances | 27.3% (26,804 of 98,332 cells) | same | c7bf645 |
| Flat timing across both levels | setup and hold met at SS and FF, both modes | setup -207.7 ps at SS in the functional mode; hold -11.1 ps (functional) and -4.9 ps (shift) at FF | `runs/top_flat_timing.txt` | c7bf645 |
| Top sign-off | SIGNOFF PASS | not reached: the run was stopped during drc (50 of 240 windows done), mutants and the constraint audits, after 21 groups had printed, 4 of them failed | `runs/l1d_signoff_verdict.txt` | c7bf645 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage, in each level's run | 8794cbd |
| Mutants | sign-off's bars | 29 of 30 and 17 of 20 (top), 29 of 30 and 20 of 20 (partition) | sign-off `--only mutants`, also in CI | f148533 |
| Protocol models | no error | no error: 2,076,461 and 596,260 states | `make model` | 5b44375 |
| Withdrawn 256x128 macro | reached by nothing | no netlist, database or library list reaches it | `runs/withdrawn_check.rst`, every CI run | 8794cbd |

## Running it

| command | what it does |
|---|---|
| `make ci` | the test command: kit set-up and withdrawn-macro check, sign-off lock, design and bench checks on both levels, the partition through global placement with its checks, equivalence of that netlist, early sign-off on both levels, floorplan and scan targets |
| `make bench` | every testbench run in Verilator (`make bench-sim` in the simulator) |
| `make model` | the two protocol models (outside CI) |
| `make place-bank`, `make place-top` | each level through placement (the top also through global route) |
| `make signoff` | both levels from clean builds to GDS, each level's sign-off run and the project's own checks (scan shift, targets, flat timing) |
| `make signoff-bank`, `make signoff-top` | the same for one level; the top takes the partition's current views |
| `make handoff` | LEF, Liberty at three corners, netlists, SPEF, GDS and plain SDC by mode of both levels, in `build/handoff` |

CI runs `.ci/run`, which calls `make ci` from a fresh clone.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The flow runs on OpenROAD-flow-scripts with the ASAP7
platform, KLayout and Verilator. Synthesis, place and route, simulation and equivalence run on
the tools named in `tools/README.rst`, with their versions and the step each one runs.

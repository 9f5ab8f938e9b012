=========================
Zeolite-L1D release notes
=========================

Each release of Zeolite-L1D, the 64 KB L1 data cache of a GPU shader core on
ASAP7, is a commit of this repository. It hands chip integration the views that
``make handoff`` writes, and the commits after it hold the records of its runs.
A level counts as signed off only when the machine's ``signoff`` command gives
SIGNOFF PASS.

Release 1.3
===========

Release 1.3 fixes four faults of release 1.2's frozen RTL (design review, rows
E1 to E4) as engineering changes (specification, section Engineering
changes). ``runs/eco_25_changes.rst`` and ``runs/eco_26_release_1_3.rst``
record the work.

- E1 (partition): a way hits only while it has a valid sector or a pending
  sector that no store has poisoned, so a one-read tag parity error can no
  longer leave a line in two ways. The patched bench's ``parity`` run fails on
  release 1.2 and passes on release 1.3, and the pipeline model finds E1 on
  release 1.2's rule and no error with the fix (``make model``).
- E2 (top): the miss table keeps an offered entry that no read took, so its
  last free entry stays on offer (``misses`` run).
- E3 (top): new global IDs are taken up round-robin over the ports, so a new
  ID at a port head waits for at most three take-ups of other ports' IDs
  (``recycle`` run, each port as the waiting one).
- E4 (top): the fill buffer's read and write clocks are gated. The fill
  buffer's power at the workload falls from 23.13 mW to 3.55 mW (estimates,
  typical views), and the fill latency is unchanged.

Both levels are new runs of their flows on the patched RTL, not ECOs on release
1.2's routed databases: the top's clock gates need the clock tree builder, and
the partition's first layout ECO, cut at the hit nets, failed sign-off's
equivalence check. Release 1.3 is commit 4afaaf7.

Cut and verdicts
----------------

A fresh clone of commit c67ccaf, which changes only the README after 4afaaf7,
with an empty build folder, ran ``make signoff``, both levels' release runs,
``make latency-netlists``, ``make handoff`` and ``make handoff-trial`` on
2026-12-24 from 02:15 UTC, and did not change (``runs/release_1_3.rst``).
``make signoff`` rebuilt release 1.2's stages byte for byte as
``runs/stage_checksums.txt`` had them, and release 1.3's layouts byte for byte
as run 26 had built them, and ended with 13 own checks passed, 2 listed misses
and none failed. The release runs give SIGNOFF PASS, the partition with 30
checks and the top with 31. The latency and hand-off runs were given
release 1.3's files on the command line; ``make eco-latency-netlists``, ``make
eco-handoff`` and ``make eco-handoff-trial`` do that since commit e86db8e.

.. list-table:: Release 1.3 against the ECO's own targets (release runs)
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2
     - Release 1.3
   * - Extended bench runs (``parity``, ``misses``, ``recycle``)
     - fail on release 1.2, pass on the fixed netlists
     - fail, each with its fault's message
     - pass on the routed netlists of both levels (run 26)
   * - Sign-off
     - SIGNOFF PASS, the same limits
     - partition 29, top 30 passed
     - partition 30, top 31 passed
   * - Partition setup at SS, hold at FF
     - at least +44.0 ps, +8.0 ps
     - +46.0 ps, +10.0 ps
     - +42.2 ps, +4.3 ps (both missed)
   * - Top setup at SS, hold at FF
     - at least +4.9 ps, +1.8 ps
     - +6.9 ps, +3.8 ps
     - +6.7 ps, +4.4 ps
   * - Load-hit latency on every netlist
     - 6
     - 6
     - 6 on the four synthesized and routed netlists
   * - Block power at the workload (estimate)
     - no higher than 217.34 mW
     - 217.34 mW
     - 211.08 mW
   * - Static drop, partition and top
     - at most 0.6% and 2.4%
     - 0.29%, 1.73%
     - 0.29%, 1.76%
   * - Scan, flat timing, drc and lvs
     - as release 1.2
     - met
     - met (``make signoff``'s own checks and the sign-off runs)
   * - Coupling screen, flagged nets
     - compared with release 1.2
     - partition 13, top 54
     - partition 40, top 4
   * - Cells moved, ECO budget
     - 0, within the budget the specification derives
     - none
     - not applicable: new runs

Release 1.3's partition misses the ECO's setup and hold targets, which its
configuration does not hold since it is a new run and not the ECO; its flagged
nets in the coupling screen are all on hold, where its slack is 4.3 ps.

The layout ECOs
---------------

Run 27 (``runs/eco_27_partition_layout_eco.rst``) built the partition's layout
ECO of E1 on release 1.2's routed database from the registers: the patched
RTL's synthesized cones of every changed register, clock gate and macro input,
laid over the routed netlist and proved equal to it by ABC's ``cec`` before the
layout (1,871 cells added, 1,889 pins rewired, 1,639 cells removed). It passed
equivalence and moved no start cell, but missed its setup goal (+24.0 ps
against +44.0 ps), and, as run 28 found, put 24,679 pieces of M6 metal where the
top routes over the partitions.

Run 28 (``runs/eco_28_layout_ecos.rst``) takes the same proved patched netlist
into release 1.2's routed partition with the place-and-route tool's own ECO
step, which keeps far more of the routed cells (886 added, 179 removed), holds
the partition's M6 inside release 1.2's abstract obstructions and swaps
thresholds in place on the late paths (269 start cells). Its whole sign-off run
gives SIGNOFF PASS (``runs/l1d_bank_layout_eco_signoff_verdict.txt``): setup
+50.5 ps at SS and hold +9.3 ps at FF, against the ECO's own +44.0 ps and
+8.0 ps, with no start cell moved. The top's layout ECO of E2 on release 1.2's
routed top, with the partition ECO's views and the RTL patched with E1 and E2
alone, adds 36 cells and removes 9. Its whole sign-off run gives SIGNOFF PASS
(``runs/l1d_layout_eco_signoff_verdict.txt``): setup +8.8 ps and hold +3.8 ps,
against +4.9 ps and +1.8 ps, with no start cell moved; its block power at the
workload, 230.89 mW (estimate), is over release 1.2's 217.34 mW, listed. The extended
``parity`` and ``misses`` runs fail on release 1.2's routed netlists and pass on
both layout ECOs' netlists.

Neither layout ECO is cut as a release yet: they were signed off in the working
build, and ``make signoff``, which now builds and signs them off after release
1.3's new runs, has not run from a fresh clone with them. The top's ECO holds
E1 and E2 alone; E3 and E4 are in release 1.3's new runs only.

Still listed
------------

- The partition's clock skew of release 1.3's new run, 31.1 ps against its own
  30 ps (``eco_bank_clock``).
- The ECO that release 1.3 does not take yet (``eco_bank_layout``): the layout
  ECOs of run 28, not cut from a fresh clone, the top's without E3 and E4.
- The layout ECOs' block power at the workload, 230.89 mW against release
  1.2's 217.34 mW (``eco_layout_power``).
- The top's route overflow and cell count (``top_route_overflow``,
  ``top_cells``), and release 1.2's top clock insertion (``top_targets``), which
  the top's layout ECO keeps.

Not checked
-----------

- Crosstalk: a screen of the routed parasitics stands in.
- Release 1.3's sign-off configurations have no ``[[fault]]`` and no goals;
  only the layout ECOs' have them.
- Wires beside the partition's 13 clock trunks in the layout ECO may lie 32 nm
  from them, where the trunks' rule asks 64 nm; no coupling figure of the clock
  was read.

Wire plan of the spine
----------------------

The specification's section Wire plan holds the far banks' responses, events
and write bus to M6 and M7, and run 23 (``runs/top_23_wire_plan.rst``) built it
in 18 variants. Its best build, K, clears most of the global route's overflow
with a clean detailed route, but it has more hold and delay cells and more skew
than release 1.2, its sign-off setup is +1.0 ps, and the coupling screen flags
151 top nets against 54. Its sign-off run (``runs/top_23_build_k_signoff.txt``)
ran without drc and lvs, since no GDS was streamed, and is no pass. No release
1.3 is cut, and the flow keeps the plan off. ``make signoff-top BUS_PLAN=1
CLOCK_NDR_SPACING='*2'`` builds it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2 (run 21, ae85e1a)
     - Run 23, build K (be369c8, not adopted)
   * - Top global route overflow after the tree's repair
     - none, with a clean detailed route (design review R8)
     - 8,558 tracks (missed), clean detailed route
     - 1,620 tracks, clean detailed route
   * - The same on a second placement of the settings
     - none or near it
     - 8,444 to 19,533 on run 22's other placements
     - 1,853 (placement density 0.46)
   * - Top cells after routing, without fill, decap and taps
     - at most 45,000 (R)
     - 61,109 (missed)
     - 61,111
   * - Setup repeaters (``make census-top``)
     - counted by bus, and fewer
     - 15,225, of which 5,317 on the buses that the plan holds
     - 14,870, of which 5,226 on the held buses
   * - Top hold and delay cells
     - 6,399, half of release 1.1's (R), and no more than release 1.2's
     - 7,209 (missed)
     - 8,392
   * - Registers' mean clock insertion and skew at SS
     - at most 381 ps and 47.6 ps (own target)
     - 402.1 ps (missed), 41.9 ps
     - 405.9 ps, 54.5 ps
   * - Top setup at SS and hold after the wire plan
     - at least +4.8 ps and 0
     - +6.9 ps, +3.8 ps (sign-off)
     - +1.0 ps (missed), +6.4 ps (sign-off)
   * - Block power at the workload after the wire plan
     - no higher than release 1.2's
     - 217.34 mW (estimate)
     - 216.4 mW (estimate, sign-off)

Release 1.2
===========

Release 1.2 is commit ae85e1a, and the commits after it hold the records of its
runs (``runs/release_1_2.rst``). It hands chip integration the same set of
views as release 1.1, written by ``make handoff`` from that commit's clean
build. The block's function, ports, pin positions on its load/store and L2
edges, outline and constraints are those of release 1.1. The bench is release
1.1's, held by the lock. The integration notes give the new clock figures and
power.

Release 1.1 stays commit b8ce73f. The area and power recovery, the issue of
release 1.2, started from release 1.1's layout, rebuilt unchanged from commit
6af6d27 (``runs/top_20_cell_census.rst``).

Cut and verdicts
----------------

Release 1.2 is cut in full. Both levels are signed off by ``make signoff`` and
by ``signoff run --release``. Every run of the cut was made in one fresh clone
of ae85e1a with an empty build folder, from 21:09 UTC on 2026-12-22 to
01:14 UTC on 2026-12-23, and the clone did not change (``runs/release_1_2.rst``).
One ``make signoff SIGNOFF_JOBS=12`` and the release run of each level gave the
verdicts below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 10 10 28

   * - Level
     - ``make signoff``
     - ``signoff run --release``
     - Setup at SS
     - Hold
     - Verdicts
   * - Partition
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - +46.0 ps
     - +10.0 ps
     - ``runs/l1d_bank_signoff_verdict.txt``,
       ``runs/l1d_bank_release_verdict.txt``
   * - Top
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - +6.9 ps
     - +3.8 ps
     - ``runs/l1d_signoff_verdict.txt``,
       ``runs/l1d_release_verdict.txt``

The partition's scan shift and targets pass, and its mutants reach 30 of 30 and
20 of 20. At the top, flat timing across both levels meets every case
(``runs/top_flat_timing.txt``), and all 40 chains shift from the pins. The
top's release run gives the same figures as its ``make signoff`` run.

The top's release run was first ended by the end of a session after 22 checks.
It was then run again on the same build, whose stage checksums had not
changed. ``runs/stage_checksums.txt`` holds the sums of every stage of both
levels from this run. ``make latency-netlists``, ``make handoff`` and
``make handoff-trial`` passed from the same clone.

``make signoff`` ended with its summary of own checks, which gave 6 passed, 1
with listed misses only and 0 failed. The listed miss is the top's clock
insertion, 402.1 ps against the own target of 381 ps (row ``top_targets``). The
exit status of ``make signoff`` was not captured (``runs/release_1_2.rst``).
The release run gives no verdict on the project's own rows in
``signoff/pending``, and they stay open (section Listed misses).

The records of these runs are in commits abb731f and cdc75ec, which follow
ae85e1a and change only ``runs/`` and the README.

On this machine a whole run at 12 cores took about 10 minutes for the partition
and 71 for the top in the clean ``make signoff``. The top's drc took 59
minutes, and the timing check's two audit sessions took about an hour each, on
one thread. The top's whole run took 32 minutes in release 1.1
(``runs/release_1_1.rst``, ``runs/release_1_2.rst``).

Figures
-------

Sign-off is release 1.2's clean ``make signoff``, and the release run is
``signoff run --release`` on the same build. Targets marked recovery are those
of the area and power recovery, not of the specification.

.. list-table::
   :header-rows: 1
   :widths: 18 20 30 22 10

   * - Target
     - Specification
     - Measured
     - Run
     - Commit
   * - Peak throughput
     - at least 3,988 sectors per 1,000 cycles
     - 4,000
     - bench ``test=workload``, in each level's sign-off run of the clean
       ``make signoff``
     - ae85e1a
   * - L2 request rate at full rate
     - one request a cycle
     - 1,000 requests per 1,000 cycles with the L2 always ready
     - bench ``test=misses``, same runs
     - ae85e1a
   * - Load-hit latency, uncontended
     - at most 6 cycles
     - 6 in every bench run
     - same runs
     - ae85e1a
   * - Load-hit latency on every netlist
     - at most 6 cycles
     - 6 on the RTL and on every netlist of both levels of release 1.2 (run
       21's top)
     - ``make latency-netlists`` in the release clone
       (``runs/hit_latency_netlists.rst``)
     - ae85e1a
   * - Sustained rate under bank conflicts follows the queue depth
     - rises with depth
     - 2,901, 3,176 and 3,461 loads per 1,000 cycles at depth 2, 4 and 8
       (built at 8)
     - ``runs/queue_depth_rate.rst``
     - 41c5367
   * - Partition sign-off
     - SIGNOFF PASS
     - PASS, 29 passed, and release run PASS, 29 passed
     - clean ``make signoff`` and ``signoff run --release``
     - ae85e1a
   * - Partition setup at SS, 0.952 ns, 5% derates
     - at least 0
     - +46.0 ps
     - same
     - ae85e1a
   * - Partition hold at FF
     - at least 0
     - +10.0 ps
     - same
     - ae85e1a
   * - Partition static drop
     - at most 0.6%
     - 0.29%
     - same
     - ae85e1a
   * - Partition power at the workload
     - no figure given
     - 43.21 mW, an estimate, since the memories have typical views only
     - same
     - ae85e1a
   * - Partition cells at synthesis
     - about 14,600 planned, at most 29,200
     - 14,561
     - same
     - ae85e1a
   * - Partition utilization
     - 54%
     - 54.6% of the floorplan's core
     - same
     - ae85e1a
   * - Partition clock insertion and skew at SS
     - no figure given
     - 169.8 ps and 19.5 ps (SLVT tree, 170.9 ps in its slow view)
     - same
     - ae85e1a
   * - Top sign-off
     - SIGNOFF PASS
     - PASS, 30 passed (drc 3 of 3, ir 2 of 2, record 18 of 18), and release
       run PASS, 30 passed
     - clean ``make signoff`` and ``signoff run --release``
     - ae85e1a
   * - Top setup at SS, routed
     - at least 0 (recovery: at least +4.8 ps)
     - +6.9 ps in sign-off, +14.9 ps with the flow's extraction
     - same, and run 21
     - ae85e1a
   * - Top hold, routed
     - at least 0
     - +3.8 ps in sign-off
     - same
     - ae85e1a
   * - Top static drop
     - at most 2.4%
     - 1.73% at the worst rail in the clean run (ir, 2 of 2). On run 16, with
       the same grid and the split by layer, 1.73% on VDD and 1.69% on VSS at
       the partitions.
     - same, and ``runs/top_16_partition_drop.rst``
     - ae85e1a
   * - Top drc and lvs
     - no violation beyond a stock block's
     - drc 3 of 3, lvs 7 of 7
     - same
     - ae85e1a
   * - Flat timing across both levels
     - setup and hold met at SS and FF, both modes
     - every case met, +14.1 ps setup at SS and +8.1 ps hold at FF (func)
     - ``make flat-timing-top`` in the clean run
     - ae85e1a
   * - Scan
     - 8 chains a partition, 8 at the top, 40 at the pins
     - all 40 chains shift from the pins (top chains of 1,388 and 1,389
       flops, partition chains of 599 and 600)
     - ``make scan-sim-top`` in the clean run
     - ae85e1a
   * - Top cells at synthesis
     - about 32,000 planned, at most 64,000
     - 32,253
     - same
     - ae85e1a
   * - Top detailed route
     - no violations
     - 0
     - run 21, rebuilt in the clean run
     - ae85e1a
   * - Top global route overflow
     - none (design review R8)
     - 8,558 tracks over the adjusted capacity after the tree's repair
       (missed, 5,254 in release 1.1)
     - same
     - ae85e1a
   * - Top clock insertion and skew at SS
     - own target, insertion at most 381 ps and skew at most 47.6 ps
     - 402.1 ps (missed, 485.1 ps in release 1.1) and 41.9 ps (31.4 ps at FF)
     - ``make check-targets-top`` in the clean run
     - ae85e1a
   * - Strip aspect and channels
     - 5:1 to 6:1, channels at most 12 um
     - 795.3 x 150 um (5.30:1), 8 um channels
     - same
     - ae85e1a
   * - Top standard cells after routing, fill, decap and taps left out
     - recovery: at most 45,000
     - 61,109 (missed, 67,734 in release 1.1)
     - ``make census-top`` on run 21 (``runs/top_21_hold_and_clock.rst``)
     - ae85e1a
   * - Top hold and delay cells
     - recovery: half of release 1.1's 12,798
     - 7,209, down 44% (missed)
     - same
     - ae85e1a
   * - Top SLVT share
     - at most 25% of instances
     - 24.5% (14,950 of 61,109 cells)
     - same
     - ae85e1a
   * - Power at the workload
     - no figure given (recovery: lower than 218.55 mW)
     - 217.34 mW for the block, the partitions' own runs included (218.55 mW
       in release 1.1). It is an estimate, since the memories have typical
       views only.
     - sign-off power, clean run
     - ae85e1a
   * - Coverage
     - 90% of lines and branches
     - 100% and 100% at both levels
     - each level's sign-off run, clean ``make signoff``
     - ae85e1a
   * - Mutants
     - sign-off's bars
     - top 29 of 30 and 17 of 20, partition 30 of 30 and 20 of 20, survivors
       in ``runs/mutant_survivors.rst``
     - same, and the release runs give the same
     - ae85e1a
   * - Hand-off package and trial
     - every file read back and timed
     - top setup +13.4 ps (func), partition +41.8 ps (func) at SS from the
       package
     - ``make handoff``, ``make handoff-trial`` in the release clone
       (``runs/handoff_trial.rst``)
     - ae85e1a
   * - Protocol models
     - no error
     - no error, 2,076,461 and 596,260 states
     - ``make model``
     - 5b44375
   * - Withdrawn 256x128 macro
     - reached by nothing
     - no netlist, database or library list reaches it
     - every CI run (16 steps passed in 954 s on a fresh clone of ae85e1a,
       beside the release run)
     - ae85e1a

Area and power recovery
-----------------------

Power, slack, insertion and overflow below come from the release run. The cell
counts come from ``make census-top`` on run 21, whose DEF and netlist the
release run rebuilt byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 34 22 20 24

   * - Figure
     - Release 1.1 (run 19)
     - Target
     - Release 1.2 (run 21)
   * - Top standard cells after routing
     - 67,734
     - at most 45,000
     - 61,109 (missed)
   * - Top hold and delay cells
     - 12,798 (counted in ``runs/top_20_cell_census.rst``)
     - down by half
     - 7,209, down 44% (missed)
   * - Block power at the workload
     - 218.55 mW
     - lower
     - 217.34 mW (the top's own share 44.49 mW against 45.11)
   * - Global route overflow after the tree
     - 5,254
     - 0
     - 8,558 (missed)
   * - Registers' mean clock insertion at SS, skew
     - 485.1 ps, 34.3 ps
     - at most 381 ps, 47.6 ps
     - 402.1 ps (missed), 41.9 ps
   * - Top sign-off setup at SS
     - +4.8 ps
     - at least +4.8 ps
     - +6.9 ps

Changes since release 1.1
-------------------------

- Both levels build their clock trees from SLVT buffers, and the top's clock
  gates are SLVT ICGx4 cells. The top's root mux takes ``clk`` straight from
  the buffer at the pin, where the tree builder had put two needless leaf
  buffers. The registers' mean insertion at SS fell from 485.1 to 402.1 ps, and
  the partition's own tree from 196.1 to 170.9 ps. The partition was signed off
  again on its new tree.
- The routed repair no longer pads ends that already meet hold, because its
  hold margin is just under zero. Together with the shorter clock, this brought
  the top's hold and delay cells from 12,798 down to 7,209, and those on scan
  hops from 5,367 to 1,330.
- ``make census-top`` and ``make power-split-top`` count the top's cells by
  cause and split its sign-off power (``runs/top_20_cell_census.rst``).
  ``make coupling-screen-bank`` and ``make coupling-screen-top`` screen the
  routed parasitics for coupling (``runs/coupling_screen.rst``), and CI runs
  the screen's test.

Tried and not adopted
---------------------

These were tried after the cut (``runs/top_22_overflow_and_trunk.rst``, with a
reading of the overflow by ``make route-reading-top``):

- the spine without its M2 rails (overflow 9,532)
- harder swelling of crowded cells in global placement (overflow 2,105 with a
  clean detailed route, but 66,338 cells)
- the partition's tree in four levels of BUFx16f and BUFx24 with SLVT clock
  gates, which took the partition from 169.8 to 146.8 ps and the top to
  377.2 ps with skew 48.4 ps on run 21's placement, but 401.0 ps on a new one
- the clock on M6 and M7 (388.5 ps, skew 61.1 ps)
- four settings of the tree builder
- the HB delay cells free for the global route's hold repair (6,781 hold and
  delay cells, 63,723 cells)

These were also tried and not adopted (``runs/top_21_hold_and_clock.rst``):

- the 3,204 longest spine nets held to M6 and M7 (the detailed route did not
  close)
- placement that keeps fewer of its trial buffers (setup missed into
  ``u_bank0``, or 1,152 cells saved for a moved placement)
- an own H-tree to the partitions' clk pins (slower than the builder's tree once
  routed, and two partitions outside the skew window)
- the HB delay cells free at every stage (more cells, more overflow)

Listed misses
-------------

``signoff/pending`` holds the project's own rows, which the release run neither
counts nor prints. They list the clock insertion, the overflow and the cell
count, each with its figure and what limits it, and the hold cells are in the
cell row. Each has had at least three attempts (``runs/top_18_clock_attempts.rst``,
``runs/top_21_hold_and_clock.rst``, ``runs/top_22_overflow_and_trunk.rst``), and
none reached its target without missing another. The best overflow, 2,105
tracks, came with 5,229 more cells. The best hold count, 6,781, came with 2,614
more cells. A partition tree 23 ps shorter left the top's insertion at 401.0 ps
on a new placement.

- Clock insertion is 402.1 ps against 381 ps. The partitions' clk pins are up
  to 390 um from the root mux, and the tree reaches them 228 to 267 ps after
  the clk pin, before the partition's own 170.9 ps.
- Cells are 61,109 against 45,000, and the hold and delay cells are down 44%,
  not half. 15,225 setup cells are repeaters on the spine's long nets, and
  4,811 hold cells pad the inputs, whose minimum delay is 0 ps against the
  registers' mean.
- Route overflow is 8,558 tracks after the tree (5,254 in release 1.1), at both
  ends of the load/store field on M2, M4 and M6. The detailed route is clean.
  There the crossbars' wires (2,678 nets across x = 370 um) hold the spine's
  horizontal layers at 96 to 98%, while M6 above the partitions stays under 40%
  used from 40 um up. The router does not take that detour for wires that
  repeaters hold in the spine. No fix of this release acts on the overflow, and
  the figure moves by thousands of tracks with the placement alone.

Not checked
-----------

Crosstalk is neither repaired nor analysed. A screen of the routed parasitics
stands in. It flags 54 nets of the top (46 on hold, the worst at 9.3 ps of hold
with 58% of its capacitance in coupling) and 13 of the partition, and it is a
screen, not an analysis. Capture with ``test_mode`` high and ``scan_en`` low is
not timed as a mode of its own. Top sign-off hold is narrower than in release
1.1 (+3.8 ps against +10.7 ps), since the routed repair's padding is gone.

Release 1.1
===========

Release 1.1 is commit b8ce73f, and the commit after it holds the records of its
runs (``runs/release_1_1.rst``). It hands chip integration what
``make handoff`` writes from that commit's clean build: the routed partition
(LEF, Liberty at SS, TT and FF, netlist, SPEF and GDS), the top's merged GDS,
netlist and SPEF, plain SDC by mode for both levels, the kit set-up script and
a manifest (``runs/handoff_trial.rst``). The integration notes
(``doc/integration.rst``) give the outline, pins, supply, clock and budgets of
this layout.

Verdicts
--------

Every verdict comes from one fresh clone of b8ce73f.

========= ============================= ============= ===========
Level     ``make signoff``, release run Setup at SS   Hold
========= ============================= ============= ===========
Partition SIGNOFF PASS, 29 passed       +30.6 ps      +7.9 ps
Top       SIGNOFF PASS, 30 passed       +4.8 ps       +10.7 ps
========= ============================= ============= ===========

The release run gives no verdict on the project's own rows in
``signoff/pending``, and they stay open below.

Listed misses
-------------

- Clock insertion. The top's registers' mean insertion at SS is 485.1 ps
  against the own target of 381 ps (skew 34.3 ps, within 47.6 ps). The tree
  balances the top's registers to the partitions' registers, about 196 ps deep
  inside each partition, behind a trunk of 270 to 325 ps from the root mux in
  the middle of the strip. Three attempts reached about 433 ps together
  (``runs/top_18_clock_attempts.rst``).
- Route overflow. The global router leaves 5,254 tracks over its adjusted
  capacity after the tree's repair (M2 2,380, M4 1,477, M6 1,369), most at
  x = 350 to 400 um around the channel between ``u_bank1`` and ``u_bank2``,
  where design review R8 asks for none. The detailed route closed with no
  violations.
- Cells. The top holds 67,734 standard cells after routing against 32,253 at
  synthesis, from setup and hold repair, input hold pads, slew repeaters and
  the clock tree. The plan expected far fewer.

Not checked
-----------

Crosstalk is neither repaired nor analysed at either level. The router's
repairs against switching neighbours were left out because they added about
40,000 buffers to the top (run record *Top run 09: repair volume, scan clock
buffer and the fill buffer's grid*), and the sign-off command has no crosstalk
analysis. Capture with ``test_mode`` high and ``scan_en`` low is not timed as a
mode of its own.

Changes since release 1.0
-------------------------

These came with runs 16 to 19.

- The L2 fill is registered at the pins, so a miss takes a cycle more.
- The L2 accept is registered beside it, so a store frees its slot and is
  acknowledged a cycle later.
- The partitions take M7 straps of their own, which brought the drop from
  4.77% to 1.73%.
- The fill buffer's M6 grid keeps off its macros' edge.
- The load/store field's pins stand 0.144 um apart.
- The routed repair keeps 15 ps of setup margin.
- The locked limits count each macro's power once.
- The bench has a ``parity`` run that makes tag parity errors through the tag
  macro's model, which catches partition mutant 26.
- ``make signoff`` ends with a summary of the project's own checks and fails
  only on what is not listed.

Release 1.0
===========

Release 1.0 is commit e20020d. A clone may also carry the tag ``v1.0`` for it
as a convenience, but the tag does not travel with the repository, so the
commit names the release. Release 1.0 hands chip integration the routed
partition (LEF, Liberty at SS, TT and FF, netlist, SPEF and GDS), the top's
merged GDS, netlist and SPEF, plain SDC by mode for both levels and the kit
set-up script. ``make handoff`` writes them with a manifest of each file, its
level, corner or mode, checksum and the layout it came from
(``runs/handoff_trial.rst``). The integration notes (``doc/integration.rst``)
give the outline, pins, supply and feed points, clock and budgets of this
layout.

Verdicts
--------

The partition is signed off. Its whole run gives SIGNOFF PASS with 28 checks
passed, and ``signoff run --release`` gives SIGNOFF PASS with 29
(``runs/l1d_bank_release_verdict.txt`` as of commit e20020d).

The top is not signed off. Its whole run gives SIGNOFF FAIL, with 26 passed,
slack open, and ir and drc failed. ``signoff run --release`` was not run on the
top, because its whole run already shows open and failed items and a release
run takes as long, about 95 minutes.

Open for the next release
-------------------------

- the fill buffer's write window at the L2 fill pins, which registering the
  fill at the pins removes at a cycle more of miss latency (run 15, merged
  after the release)
- ``l2_req_ready`` into the store acknowledgements
- the static drop from the bumps to the partitions
- the M6 bends of the fill buffer's grid
- the clock insertion of 500.7 ps against the own target of 381 ps
- the global router's overflow after the tree

Crosstalk is a check that was not run, since it is neither repaired nor
analysed at either level. The router's repairs against switching neighbours
were left out because they added about 40,000 buffers to the top (run record
*Top run 09: repair volume, scan clock buffer and the fill buffer's grid*), and
the sign-off command has no crosstalk analysis.

How it was built
----------------

The layouts, sign-off runs and hand-off of this release were made on the
working build, the partition from commit 8794cbd and the top from commit
b072792. ``make signoff`` and ``make handoff`` were not run from a clean
checkout for this release. CI, which starts from a fresh clone with an empty
HOME, passed on commit e44a778, whose README differs from the README of
e20020d only in its CI figures.

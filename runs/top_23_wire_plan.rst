Top run 23: a wire plan for the crossbars
=========================================

Release 1.2 (commit ae85e1a, run 21's layout) overflows its global route
after the tree by 8,558 tracks at the two ends of the load/store field, and
holds 61,109 cells, 15,225 of them setup repeaters on the spine's long nets.
This run counts the wires at the spine's cuts on run 21's measured nets,
plans which buses run on M6 and M7 over the partitions, and builds the plan
from run 21's synthesized netlist and partition views, each build in a folder
of its own. The constraints and the global router's capacity adjustments are
release 1.1's throughout. The builds ran on 2026-12-23 from 03:52 UTC.

Why the earlier layer rules failed
----------------------------------

Trial 1 of run 21 held the 3,204 signal nets that spanned 100 um or more to
M6 and M7 at global placement. Its detailed route (``5_2_route.log`` and the
router's violation report of that build) ended with 743,149 violations, of
which 544,153 are shorts on M6 and 41,024 cut spacing on V6. Of the M6
shorts, 541,451 (99.5%) lie in the spine, at y = 0 to 57 um, and 2,702 over
the partitions. The worst places are M6 windows at y = 13 to 26 um between
x = 390 and 540 um, "more nets than tracks". The route laid 922,059 um of M6
against run 21's 360,716 um, and 19,057 nets meet in the M6 shorts. Those
with the most are ``_12450_`` (912), ``_12451_`` (584), ``_12528_`` (475)
and the repair's ``net114624`` (472). That build's databases were not kept,
so their buses cannot be named now. The rule
took whole nets, and the router hands a net's rule to every piece that a
repair cuts from it, so the held set grew into thousands of short pieces in
the cluster. Each of them climbed to M6 over its pins, and the pieces filled
the spine's 891 M6 tracks. The router kept them in the spine, where a piece
of 30 to 100 um would gain little from a climb over the partitions.

Trial 7 of run 22 chose its nets by their span across the two crowded
windows at ``3_2_place_iop``, after the placement without the ports. A dump
of that stage of the trial's build (``scripts/route_reading.tcl``) shows what
it took. Of the 6,301 nets, 2,950 reach a port, 1,319 join only the
cluster's cells, 1,250 reach a partition pin and 782 the fill buffer. At that
stage the cells had not yet moved to their pins, so the port nets seemed to
span the field. A rule chosen by geometry before the placement has settled
takes nets by chance, not by bus.

The plan therefore names its nets by bus and bank, and holds only the trunks.

The cut count
-------------

``scripts/cut_count.py`` reads the tables that ``make route-reading-top``
writes for run 21's global route after the tree. It traces each net back
through the repairs' repeaters to its logical net and counts the logical nets
with pins on both sides of each cut, by bus and by the cluster's own logic.
It gives the router's tracks at each cut and the free M6 tracks over the
partition from its abstract. The specification's sections Spine cuts, Spine
tracks and Wire plan quote its tables. The cluster's own logic is the largest
group at the field's ends (1,152 nets at 370 um), and the count is 2,530 nets
at 370 um against the estimate's 1,221 to 1,506 wires.

The plan was reviewed before any build. The review's ten faults are rows W1
to W10 of the design review, with their fixes.

Builds
------

Each build runs from run 21's netlist and partition views through the tree
and the global route after it, with that stage's repair. Overflow is the
router's total after the tree (the job's figure), then what is left after the
stage's repairs. Setup and hold are the stage's own figures on global route
wires, at SS and FF. With ``BUS_PLAN=1`` the flow's settings of the plan are
those of build D, and build K adds ``CLOCK_NDR_SPACING=*2``.

Builds A to M hold the nets that the plan names (1,305 at the floorplan, and
more where the change says so). "Held at the route" counts the pieces that hold the
rule before the global route after the tree, and the trunks that keep it
after the release. Run 21 is release 1.2's layout.

.. list-table::
   :header-rows: 1
   :widths: 5 27 10 7 7 7 7 6 8 8 8

   * - Build
     - Change
     - Held at the route (trunks)
     - Overflow, placed
     - Overflow after the tree
     - Left after repair
     - Setup (ps)
     - Hold (ps)
     - Cells placed
     - Cells, global route
     - Hold buffers, global route
   * - 21
     - release 1.2
     - none
     - 4,197
     - 8,558
     - 6,401
     - -45.0
     - +9.7
     - 57,359
     - 64,898
     - 4,508
   * - A
     - the plan, pieces under 100 um freed
     - 8,128 (420)
     - 10,841
     - 4,370
     - 3,873
     - -72.9
     - -5.6
     - 55,423
     - 75,677
     - 12,474
   * - B
     - A with the fill buffer's read data
     - 8,968 (726)
     - 9,268
     - 12,163
     - 9,801
     - -53.4
     - +4.8
     - 55,288
     - 67,014
     - 4,785
   * - C
     - A with pieces under 40 um freed
     - 8,128 (5,727)
     - 10,418
     - 4,350
     - 3,428
     - -78.2
     - +7.8
     - 55,423
     - 71,215
     - 8,129
   * - D
     - A with global placement's repairs kept off the planned nets
     - 7,177 (260)
     - 1,883
     - 2,350
     - 2,322
     - -59.2
     - +6.4
     - 52,572
     - 67,339
     - 7,858
   * - D2
     - D with placement density 0.46
     - 7,295 (215)
     - 1,863
     - 2,603
     - 2,416
     - -98.1
     - +11.6
     - 52,662
     - 69,018
     - 7,609
   * - E
     - D with the request buses held too
     - 9,202 (476)
     - 2,089
     - 2,999
     - 2,938
     - -112.4
     - +4.9
     - 52,005
     - 67,917
     - 8,137
   * - F
     - D with pieces under 40 um freed
     - 7,177 (6,091)
     - 639
     - 1,756
     - 1,684
     - -62.4
     - +4.4
     - 52,572
     - 67,738
     - 8,198
   * - G
     - F with the fill buffer's read data and the L2 request port held
     - 8,252 (6,523)
     - 883
     - 1,734
     - 1,659
     - -54.3
     - +5.5
     - 51,115
     - 64,262
     - 5,335
   * - G2
     - G with placement density 0.46
     - 8,636 (7,183)
     - 1,084
     - 700
     - 1,044
     - -48.5
     - +8.9
     - 51,030
     - 64,400
     - 6,403
   * - H
     - F with the fill buffer's read data held
     - 7,955 (6,852)
     - 1,206
     - 1,454
     - 1,548
     - -76.3
     - +1.8
     - 51,355
     - 63,327
     - 5,059
   * - I
     - G with pieces under 100 um freed
     - 8,252 (1,488)
     - 2,088
     - 3,484
     - 3,206
     - -57.5
     - +9.1
     - 51,115
     - 64,800
     - 5,911
   * - J
     - G, freeing pieces at a partition pin under 100 um and others under 40 um
     - 8,252 (4,850)
     - 1,235
     - 2,202
     - 2,099
     - -56.0
     - +9.6
     - 51,115
     - 63,622
     - 4,635
   * - J2
     - D with J's release
     - 7,177 (4,343)
     - 1,147
     - 2,089
     - 1,967
     - -66.7
     - +4.6
     - 52,572
     - 67,862
     - 8,323
   * - K
     - D with the clock's wires on M4 to M7 at twice their spacing
     - 7,177 (260)
     - 1,883
     - 1,620
     - 1,464
     - -59.9
     - +5.4
     - 52,572
     - 64,897
     - 5,417
   * - K2
     - K with placement density 0.46
     - 7,295 (215)
     - 1,863
     - 1,853
     - 1,798
     - -71.3
     - +5.4
     - 52,662
     - 68,213
     - 6,839
   * - L
     - J with K's clock spacing
     - 8,252 (4,850)
     - 1,235
     - 1,715
     - 2,011
     - -55.4
     - +9.5
     - 51,115
     - 63,865
     - 4,888
   * - M
     - K with the tree's and the global route's hold repairs at 0 ps margin
     - 7,177 (260)
     - 1,883
     - 1,620
     - 1,958
     - -57.3
     - +1.6
     - 52,572
     - 66,174
     - 6,694

Setup and hold are the global route stage's worst slack on its own wire
estimate after its repair, at SS and FF. Builds D, F, J and K were routed in
detail, as was build M. Builds D, K and M went to the detailed route with
1,464 to 2,322 tracks of overflow left, against the rule of routing only a
clean global route, because their cells and clock after routing decide
whether the plan can be adopted, and builds F and J went to test whether
their trunks route. The routed figures below are the flow's own (``6_timing.rpt``,
``6_clock.rpt`` and ``make census-top``), with run 21's from the same reports
of its build. Build K's sign-off run is below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Routed
     - Run 21
     - D
     - K
     - M
     - F, J
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0
     - 216,706 and 174,224 after two rounds, stopped
   * - top cells after routing
     - 61,109
     - 63,549
     - 61,111
     - 62,386
     - -
   * - setup repeaters (census)
     - 15,225
     - 14,941
     - 14,870
     - 14,871
     - -
   * - hold and delay cells
     - 7,209
     - 10,831
     - 8,392
     - 9,667
     - -
   * - registers' mean insertion at SS
     - 402.1 ps
     - 402.7 ps
     - 405.9 ps
     - 402.2 ps
     - -
   * - skew at SS
     - 41.9 ps
     - 59.2 ps
     - 54.5 ps
     - 48.2 ps
     - -
   * - flow setup at SS, hold at FF
     - +14.9, +5.0 ps
     - +18.0, +5.9 ps
     - +15.9, +3.0 ps
     - +15.6, +8.7 ps
     - -

Build K was built again from the netlist at commit be369c8 with
``BUS_PLAN=1 CLOCK_NDR_SPACING=*2``, and its final database is byte for byte
build K's, so build K's figures are those of that commit and settings.

Build M is build K with the tree's and the global route's hold repairs at a
0 ps margin instead of 5 ps: the global route's repair then added 6,694 hold
buffers instead of 5,417, and the hold and delay cells came to 9,667. Build
K's routed tree was also evened out by the router's tree repair with a 40 ps
limit before the routed repair (build Kc). Its skew fell to 46.2 ps, but
the registers' mean insertion rose to 434.4 ps and the flow's setup to
+4.6 ps, so the step was not kept.

Causes
------

The plan moves the overflow. Holding the planned nets while global placement
runs (build D against A) is the step that acts: global placement's repairs,
which run while the cells still overlap, otherwise cut every planned net into
pieces of 40 to 100 um, so that no trunk is left to hold after the release
(420 of 8,128 pieces in build A). Kept off those nets, placement holds 4,800
fewer cells and the global route after the tree falls from 8,558 to 2,350
tracks, and the west end of the field clears: at x = 370 um build D uses
1,308, 1,007 and 827 tracks of the spine's M2, M4 and M6 against 1,474, 1,186
and 889 on run 21. What is left lies at the field's east end, x = 620 to
660 um (1,880 of build D's 2,267 horizontal tracks), where bank 3's
responses, the fill buffer's read data and the L2 interface's registers
cross.

More trunks lower the overflow and stop the detailed route. Freeing only the
pieces under 40 um (builds C, F, G, H) keeps 5,700 to 7,200 trunks and brings
the overflow after the tree to 700 to 1,756, but builds F and J left 216,706
and 174,224 violations after two rounds of the detailed route, almost all
shorts on M6 and cut spacing on V6, at the top rows of the spine
(y = 55 to 57 um, where the spine's last M6 strap pair stands) and in its
middle (y = 23 to 26 um). The global router counts the gcells' tracks and
not the vias of the held pieces, and it leaves them in the spine's M6 rather
than over the partitions. Holding the request buses (E), the fill buffer's
read data (B, I) or the L2 request port (G, I) does not lower the overflow
of the build without them.

The clock meets the held wires. In build D, 339 registers at the field's
ends (x = 300 to 400 and 600 to 650 um) have their routed clock more than
30 ps after the registers' mean, against none on run 21, and the skew at SS
rose from 36.7 ps on the tree's estimate to 59.2 ps routed. Twice the clock's
spacing (build K) lowers the overflow to 1,620 and the global route's hold
buffers from 7,858 to 5,417, and the routed skew to 54.5 ps, still over the
47.6 ps target.

The repeaters stay. The repairs after legalization buffer the held nets much
as global placement's did: counted on each logical net by
``scripts/cut_count.py --repeaters``, the responses, events and write bus of
the far banks carry 5,226 setup repeaters in build K against 5,317 on run 21,
and all nets 14,629 against 14,948. In build D the legalized repair found
1,590 slew violations and inserted 4,573 buffers in 2,451 nets. The M6 and
M7 estimate did not make the repairs leave the held nets unbuffered.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Setup repeaters on the logical nets of each group (routed)
     - Run 21
     - Build K
   * - responses and events of banks 0, 1 and 3 (held)
     - 2,954
     - 2,782
   * - write and install bus to bank 0, 1 or 3 (held)
     - 2,363
     - 2,444
   * - responses and events of bank 2
     - 470
     - 448
   * - requests, commands and sweep
     - 1,892
     - 1,925
   * - L2 request and fill ports
     - 390
     - 433
   * - load/store ports
     - 581
     - 298
   * - fill buffer read data
     - 1,084
     - 752
   * - the cluster's own logic
     - 5,148
     - 5,509
   * - scan chains and other
     - 66
     - 38
   * - all
     - 14,948
     - 14,629

The hold cells follow the placement. The global route's hold repair added
4,508 buffers on run 21 and 4,635 to 12,474 in these builds, most of them on
the load/store ports' store data and on the scan hops, whose padding is set
by the registers' clock arrival. On build K the hold and delay cells are
8,392 against 7,209.

Build K's second placement (placement density 0.46 instead of 0.45, build
K2) gives 1,853 tracks after the tree (K: 1,620), against 8,444 to 19,533 for
run 22's placements without the plan, so the plan, not the placement, sets
the figure. K2 was not routed in detail.

The coupling screen on build K's routed layout (``make coupling-screen-top``
on that build) flags 151 top nets, 137 of them on setup (worst 15.9 ps of
setup) and 14 on hold (worst 13.7 ps of hold), against 54 on run 21 (8 and
46, worst 9.3 ps of hold). The held buses run side by side on M6, and the
worst shares, 0.79 to 0.82, are on such M6 wires.

None of the builds beats release 1.2 on the overflow or the cells without
losing another figure, so no release 1.3 is cut, and the flow keeps the plan
off (``BUS_PLAN=0``); build K's settings are ``BUS_PLAN=1
CLOCK_NDR_SPACING=*2``.

Sign-off run of build K
-----------------------

``signoff run signoff/l1d.toml -j 8`` ran on build K's folder from 06:20 UTC
(3,571 s, excerpt in ``runs/top_23_build_k_signoff.txt``). It gave SIGNOFF
FAIL with 26 checks passed. Three checks failed. drc and lvs could not run
because no GDS had been streamed for the build (``make gds-top`` was not run
on it), and record failed on the wire length, 1.515e+06 um against release
1.2's recorded 1.632e+06 um, which a new layout is expected to move. Every
other check passed, with these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Release 1.2 (run 21)
     - Build K
   * - setup at SS
     - +6.9 ps
     - +1.0 ps
   * - hold
     - +3.8 ps
     - +6.4 ps
   * - block power at the workload
     - 217.34 mW
     - 216.4 mW
   * - cell area
     - 8,940.7 um2
     - 8,853.9 um2

Build K's sign-off setup is under the job's +4.8 ps, so it loses a figure
that release 1.2 meets.

The flow with the plan off
--------------------------

With ``BUS_PLAN=0``, the flow's default, the top's ``1_synth``,
``2_1_floorplan``, ``2_floorplan`` and ``3_place`` databases built at commit
be369c8 from run 21's netlist and views are byte for byte those of release
1.2's stage checksums (``runs/stage_checksums.txt``). Later stages were not
rebuilt.

Checks on bad inputs
--------------------

- ``scripts/cut_count.py --partition-m6-limit`` passes on release 1.2's
  abstract at 650 tracks (646 at x = 31 um) and fails at 480 and at 400.
- It stops on an abstract whose supply pins are marked as signals ("no M6
  supply shapes") and on a grid table with a short line ("expected 14
  fields").
- The layer rule's report reader (``net_layers_held``) was run in a Tcl shell
  on a made-up report that lists one net and counts two, and it stopped
  ("lists 1 nets but counts 2"). On a report that lists and counts one, it
  returned the net.

What is not done
----------------

- Only build K had a sign-off run, without drc and lvs (no GDS). No build
  had a flat timing run or a scan shift run.
- Build K2 was judged at the global route after the tree only.
- Repeater rows in the channels between the partitions (row W1 of the design
  review) would change the floorplan's rows, taps and grid and were not
  built.
- The pieces that the global route's repair cuts after the release keep the
  rule (row W7).
- No RTL change was made, so the crossbars' structure is release 1.2's.
- Crosstalk is not analysed. The coupling screen is no crosstalk analysis.

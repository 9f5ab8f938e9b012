Top global route of the first placement
=======================================

The top was synthesized from its RTL as it stood at this run (44,574
cells and 16,628 flops at synthesis; 85.7% RVT, 5.7% LVT and 8.6% SLVT) and
placed on the partition's early abstract (180.144 x 93 um). The strip is
6 + 4 x 180.144 + 3 x 8 + 24 = 774.576 um wide and 150 um tall (5.16:1). The
partitions stand at x = 6.000, 194.112, 382.272 and 570.432 um against the
north edge, on the 0.048 um M5 pitch of their pins, and the fill buffer stands
two by two in the east column from y = 74.496 to 132.496 um. The load/store
field runs from x = 350.8 to 593.9 um (2,532 pins, alternately on M3 and M5).
``make place-top`` ran from synthesis to the global route of the placement in
2 to 3 minutes on 4 threads, and ``make ir-top`` in about 10 seconds. The RTL
changed three times during the work; the figures below are those of the last
netlist. The earlier ones (42,856 and 44,798 cells) gave the same picture, with
overflows of 33,400 and 21,513.

Results
-------

The netlist is 2.8 times the planned 16,000 cells and holds 16,628 flops
against about 10,000. The placed top is 73,586 cells (3,199 port buffers,
6,007 repair buffers, 3,790 taps and end caps) and 9,889 um2. Cells, taps and
macros fill 67.3% of the core, and the cells 20.7% of the room left by the
macros. The cluster spreads from about x = 210 to 670 um, nearly twice the
width of the field, and the spine cannot carry its wires:

=======  ========  ==========  ===============  ===================  ==========
Cut      x (um)    Placed      Logical nets     of which partition   Usable
                   nets        (buffers joined) nets                 tracks
=======  ========  ==========  ===============  ===================  ==========
West     350.856   2,869       2,743 (161%)     1,344                1,706
Middle   472.344   2,012       1,935 (113%)     1,278                1,706
East     593.832   1,684       1,652 (97%)      817                  1,706
=======  ========  ==========  ===============  ===================  ==========

The usable figure takes 20% of the spine's 1,477 M2 tracks, 70% of its 1,188 M4
tracks and 65% of its 891 M6 tracks. The nets to and from the partitions alone
(1,344 at the west cut) are close to the plan's 1,200 to 1,350 and fit; the
top's own nets that cross the cuts (1,399 at the west cut) do not.

The global route of the placement, clocks unbuilt, ends with an overflow of
17,447, almost all on the horizontal layers of the spine under the east end of
bank 1::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2       1310753   652583     49.79%      4 /  0 / 5452
   M4       1285164   730235     56.82%      3 /  0 / 5890
   M6        832642   484153     58.15%      3 /  0 / 6062
   M7       1864931   175232      9.40%      0 /  1 /  8

=========  ========  ===========  =====================  ==========
Layer      Cluster   East column  Spine outside cluster  Partitions
=========  ========  ===========  =====================  ==========
M2         1,891     0            3,561                  0
M3         16        0            4                      0
M4         2,597     0            3,293                  0
M5         8         5            2                      0
M6         2,275     0            3,787                  0
M7         4         3            1                      0
=========  ========  ===========  =====================  ==========

The cluster region in this table is the spine under the field. Nine tenths of
the overflow lies in x = 325 to 375 um, across the west cut at the field's
west edge. The
east column overflows by 8 tracks on vertical layers, in 8 gcells just under
the fill buffer stack (y = 74.1 to 74.7 um), where the macros' wires come
down to the spine across the 24 um width of the column. On the two earlier
netlists it was 32 and 20.

Timing at SS (5% derates, 30 ps setup uncertainty) after placement, on wires
estimated from the placement: worst setup slack -658.5 ps, TNS -276,828 ps,
2,667 failing endpoints, worst hold slack +5.2 ps with ideal clocks. On the
global route's wires the worst slack is -911.5 ps and TNS -927,088 ps. The
worst paths by group after placement:

====================================  =========  ===========
From -> to                            Endpoints  Worst (ps)
====================================  =========  ===========
partition scan_out -> scan_out        24         -658.5
scan_in -> partition scan_in          24         -617.2
l2_req_ready -> u_l2_if               40         -486.9
u_l2_if -> l2_req_wdata, wmask        288        -484.7
u_l2_if -> u_miss_table               128        -227.5
partitions -> u_response_xbar         499        -243.4
u_request_xbar -> partitions          193        -205.2
u_request_xbar -> u_store_buffer      967        -124.7
====================================  =========  ===========

The scan paths run 750 um from the west edge to bank 3 and back, with the
380 ps port budget of the functional mode. The partition's outputs arrive
about 410 ps after its clock pin, which leaves the far bank some 400 ps for
400 um of spine and the response multiplexer. The worst paths inside the top
run through the 256-bit store data select of ``u_l2_if``, from the read pointer
of an event FIFO or from ``l2_req_ready``.

The static drop at the typical corner (0.70 V), fed on M9 every 40 um, is
9.9 mV (1.41%) on VDD and 12.1 mV (1.72%) on VSS, both at a fill buffer macro,
with 4.4 mV (0.63%) at the partition pins and 11.3 mV (1.61%) at the top's
cells. The load was 175 mW: 33 mW in each partition, 2 mW in each fill buffer
macro and the top's cells at an activity of 0.2 (39 mW). The clock root and
the 119 clock gates were left out, since before the tree each drives all its
registers alone and sagged its own rail by about 100 mV (the root alone drew
4.3 mW of clock net switching).

Pictures: ``top_03_placement.png`` (partitions framed, registers blue, buffers
orange, other cells grey, blockages hatched) and ``top_03_congestion.png``
(blue empty to red full, overflow white).

What it decides
---------------

R8 and R9 are not met with this netlist: the spine overflows at and west of
the cluster, the east column overflows by 8, the west cut is 161% of the
usable tracks and the worst slack after placement is about 610 ps short of the
-48 ps target (about 440 ps without the scan paths). The
partition interface itself fits the spine, and the grid meets the 2.4% share
of the drop. The top's logic must come down toward its planned size before the
floorplan can be judged, and the scan pins' functional-mode budgets need a
second look.

Not checked here: the clock tree, detailed routing, DRC, hold at the fast
corner and the drop with the tree's own current.

===============================
Zeolite-L1D integration notes
===============================

Zeolite-L1D is a strip 150 um tall that you place between the load/store unit
and register file on its south side and the texture unit on its north side.
The L2 network stop lies beyond its east end. The block is one hard macro for
you, with four bank partitions and 52 SRAM macros inside it, one clock at a
time and one supply pair. The ports and their rules are in the interface
document, and the design is in the specification.

Both levels are signed off in release 1.2: one ``make signoff`` of a clean
checkout of the release commit gives SIGNOFF PASS for the partition and for
the top. Some of the top's own targets are open (section Estimates and open
points). The README keeps the sign-off status and the measured figures, and
the release notes keep each release's history, so these notes name only the figures that you need to place
the strip, each with the run that made it. Unless a section names another run,
the top's figures below come from run 19, the layout of release 1.1, which is
run 18's placement and clock tree with a new repair on the routed wires (run
record *Top run 19: setup margin in the repair on routed wires*). The pin
positions come from run 18, whose pins run 19 keeps (run record *Top runs 17
and 18: the load/store field's west end, and a wider field*), and the split of
the static drop by layer comes from run 16 (run record *Top run 16: the static
drop to the partitions and the fill buffer grid's M6 bends*), whose grid runs
17 to 19 keep. Run 21, the layout of release 1.2, keeps run 19's floorplan,
pins, grid and scan chains, and the clock and power figures below come from
it. These figures change with the next layout.

Outline
=======

The outline is frozen with the RTL (specification, section RTL freeze).

========================= ===================================================
Item                      Value
========================= ===================================================
Outline                   795.312 x 150 um, origin at the south-west corner
Aspect                    5.30:1
Partitions                four of 185.328 x 93 um against the north edge,
                          with a 6 um west end and 8 um channels
Spine                     the south 57 um over the whole length
East column               the east 24 um, with the four fill buffer macros
========================= ===================================================

Views handed over
=================

``make handoff`` fills one folder from the final layouts of both levels, with
a manifest that gives the size, checksum and commit of every file.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - View
     - Level
     - Content
   * - LEF abstract
     - ``l1d_bank``
     - Outline, signal pins on M5 along the south edge, M6 supply straps as
       pins, obstructions on M1 to M6.
   * - Liberty
     - ``l1d_bank``
     - Timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C), one corner a file.
   * - GDS
     - ``l1d``
     - The whole block, with the partitions and the macro cells merged.
   * - Netlists
     - both
     - Routed netlists of ``l1d`` and ``l1d_bank``.
   * - SPEF
     - both
     - Extracted parasitics of each level, the partition's in one file for
       each corner.
   * - SDC
     - both
     - Plain SDC for each mode, ``func`` and ``shift``, at each level, without
       the port drivers. Every port delay is referenced to the clock pin of a
       register at the mean clock arrival, so the budgets count from that
       arrival as in the block's own constraints.
   * - Kit set-up script
     - both
     - ``scripts/kit_setup.sh`` copies the ASAP7 platform for the build and
       removes the withdrawn ``fakeram_256x128`` from it.
   * - Manifest
     - both
     - ``MANIFEST.csv``, which ``python3 scripts/handoff_manifest.py check
       FOLDER`` checks the folder against.

The partition's views come from its signed-off layout, and the top's GDS,
netlist and SPEF from the top's signed-off layout of release 1.1. The manifest
gives the commit of every file: check it before you use them.

Pins
====

=========== =========== ========================================================
Edge        Layers      Pins
=========== =========== ========================================================
south       M3 and M5   load/store field with ``clk``, ``scan_clk``, ``rst_n``
                        and ``test_mode`` at its middle
south       M5          ``scan_en``, ``scan_in[39:0]`` and ``scan_out[39:0]``
east        M6          L2 fill port, beside the fill buffer
east        M4 and M6   L2 request port, within the spine
west, east  M8          ``VDD`` and ``VSS`` at both ends of every M8 strap
=========== =========== ========================================================

The north edge has no pins. The positions below were read from the routed
top of run 18, whose pins commit 484ecea places, with the load/store field at a
pitch of 0.144 um. Each pin is snapped to a track of its layer, within 0.012 um of
the position that the pitch gives.

Load/store field
----------------

The load/store pins form one field of 2,532 pins along the south edge,
centered under ``u_bank2``. Number the pins from 0 at the west end. Pin *n*
is at x = 302.985 + 0.144 *n* um, on M3 for even *n* and on M5 for odd *n*,
so the field runs to x = 667.452 um. The load/store unit must place its own
pins in the same order, so that each byte of every port meets its pins without
crossing.

.. list-table::
   :header-rows: 1
   :widths: 40 12 20 28

   * - Group, west to east
     - Pins
     - First pin
     - x of first pin (um)
   * - byte *b*, for *b* from 0 to 15
     - 68 each
     - 68 *b*
     - 302.985 + 9.792 *b*
   * - controls of port 0
     - 88
     - 1,088
     - 459.657
   * - controls of port 1
     - 88
     - 1,176
     - 472.329
   * - ``clk``, ``scan_clk``, ``rst_n``, ``test_mode``
     - 4
     - 1,264
     - 485.001
   * - controls of port 2
     - 88
     - 1,268
     - 485.577
   * - controls of port 3
     - 88
     - 1,356
     - 498.249
   * - byte *b*, for *b* from 16 to 31
     - 68 each
     - 1,444 + 68 (*b* - 16)
     - 510.921 + 9.792 (*b* - 16)

A byte group holds the data pins of the four ports for one byte, port 0
first. Port *p* takes the 17 pins from 17 *p* within the group:

==================== =======================================
Pin in group         Pin
==================== =======================================
17 *p* + *k*         ``req{p}_wdata[8b+k]``, *k* from 0 to 7
17 *p* + 8 + *k*     ``rsp{p}_data[8b+k]``, *k* from 0 to 7
17 *p* + 16          ``req{p}_wmask[b]``
==================== =======================================

The control pins of port *p* follow in this order, every bus in ascending bit
order:

=============== ================================
Pin in group    Pin
=============== ================================
0               ``req{p}_valid``
1               ``req{p}_ready``
2 to 3          ``req{p}_op[1:0]``
4 to 11         ``req{p}_tag[7:0]``
12 to 27        ``req{p}_gid[15:0]``
28 to 76        ``req{p}_vaddr[48:0]``
77              ``rsp{p}_valid``
78 to 85        ``rsp{p}_tag[7:0]``
86 to 87        ``rsp{p}_status[1:0]``
=============== ================================

Scan pins
---------

The scan pins are on M5 along the south edge at a pitch of 0.192 um, each
group with the input and output of each chain in turn from its lowest chain.
The chains of a partition end under that partition's own scan pins, unless
that place falls in the load/store field. Then the group stands at the nearer
end of the field. ``scan_en`` and the top's chains stand west of the field.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Pins
     - x (um)
     - Place
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 186.25 to 189.13
     - under ``u_bank0``
   * - ``scan_en``, ``scan_in[39:32]``, ``scan_out[39:32]``
     - 292.62 to 295.69
     - west of the field
   * - ``scan_in[15:8]``, ``scan_out[15:8]``
     - 297.90 to 300.78
     - west end of the field
   * - ``scan_in[23:16]``, ``scan_out[23:16]``
     - 669.61 to 672.49
     - east end of the field
   * - ``scan_in[31:24]``, ``scan_out[31:24]``
     - 766.24 to 769.12
     - under ``u_bank3``

L2 pins
-------

The L2 pins are on the east edge, 624 in all. Every bus is in ascending bit
order.

The fill pins are on M6 beside the fill buffer macros, 267 pins from
y = 74.58 to 132.37 um. From south to north they are ``l2_fill_valid``,
``l2_fill_ready``, ``l2_fill_id[5:0]``, ``l2_fill_perm[1:0]``, ``l2_fill_err``
and ``l2_fill_data[255:0]``.

The request pins are within the spine, 357 pins from y = 1.07 to 55.93 um,
alternating between M4 and M6 from M4 at the south end. From south to north
they are ``l2_req_valid``, ``l2_req_ready``, ``l2_req_op``,
``l2_req_id[5:0]``, ``l2_req_gid[15:0]`` and ``l2_req_addr[43:0]``, followed
by 32 byte groups. The group of byte *b* is ``l2_req_wdata[8b]`` to
``l2_req_wdata[8b+7]`` and then ``l2_req_wmask[b]``.

Layers and keep-out
===================

The partitions route signals on M1 to M6. The top routes its signals on M1 to
M7 in the spine, the channels and the east column. Over the partitions, whose
abstract blocks M1 to M5, the top's wires run on M6 in the corridors that the
abstract leaves open and on M7. The top's supply over the partitions is on M7
to M9 only, with vias from its M7 straps onto the partitions' M6 supply
straps. Its M5 and M6 supply straps stop short of the partitions (run record
*Top grid trimmed over the partitions*). M8 and M9 carry power only, over the
whole strip. The block thus uses every metal layer inside its outline, and the
outline is the keep-out. None of your cells or wires may enter it, except your
supply connections onto the M9 straps at the feed points below.

Supply
======

The block has one supply pair, VDD and VSS. The top has M1 and M2 rails along
its rows, M5 and M6 straps at a pitch of 10.8 um outside the partitions, M7
straps at the same pitch over the whole strip, with straps of their own at
5.4 um over the partitions, and M8 and M9 straps 1.6 um wide at a pitch of
8 um for each rail. The pins ``VDD`` and ``VSS`` are on M8 at both ends of
every M8 strap. They also have small shapes on M1, M2 and M6 where the top's
rails and M6 straps meet the west and east edges, which you do not connect.
The figures below were read from the routed top of run 14, and the M8 and M9
straps have not changed since.

====== ===== ============ =============================== =================
Rail   Layer Direction    Center lines (um)               Extent (um)
====== ===== ============ =============================== =================
VSS    M8    east-west    y = 1.74 + 8 *k*, 19 straps     x = 0 to 795.312
VDD    M8    east-west    y = 5.74 + 8 *k*, 18 straps     x = 0 to 795.312
VSS    M9    north-south  x = 2.2 + 8 *k*, 100 straps     y = 0.94 to 146.54
VDD    M9    north-south  x = 6.2 + 8 *k*, 99 straps      y = 4.94 to 142.54
====== ===== ============ =============================== =================

Feed each rail from your bumps onto its M9 straps. The block's sign-off
assumes a 16 um pad for each rail every 40 um in x and y, for *i* from 0 to 19
and *j* from 0 to 3:

====== ======================= ===================== ==========
Rail   Pad center x (um)       Pad center y (um)     Pads
====== ======================= ===================== ==========
VDD    31 + 40 *i*             25 + 40 *j*           80
VSS    27 + 40 *i*             5 + 40 *j*            80
====== ======================= ===================== ==========

The two rails thus stand 4 um apart in x and 20 um apart in y, and each has a
column of pads over the fill buffer's east macros (VDD at x = 791 um, VSS at
x = 787 um). A pad lands on every M9 strap of its rail whose center lies
within 7.25 um of the pad's center, and the drop analysis feeds each such
strap at three points 6 um apart along it, on the strap's east edge, held
within the strap's length. If your bump map or pad size differs, the block
must be analysed again with your points.

The limit for static drop is 3% per rail for the whole block, counted from
the feed points. Because the drops of the two levels add, 0.6% of it is for
the drop inside a partition and 2.4% for the drop from the feed points to the
partition pins and the top's cells (specification, section Power grid and IR
drop). Over the fill buffer the top adds M7 straps at a pitch of 2.4 um,
joined to M6 below and M8 above, to carry the macros' current, and its M6
straps there start 2.9 um into the macros. Over each partition the top's M7
straps are 0.544 um wide at a pitch of 5.4 um, with a VSS and VDD pair astride
the partition's middle (VSS 0.4 um west of it, VDD 0.4 um east) and vias to
M8 at every crossing. They reach the partition's M6 supply pins with 578 vias
a rail, against 289 on run 14. The drop analysis draws a partition's current
at the middle of every M6 supply pin, so the pair at the middle keeps that
current off the narrow pin.

The drop analysis counts each macro's power once, as its Liberty view gives it
with the additions of the locked limits (specification, section Power grid and
IR drop). A partition then draws 43.21 mW at the workload in its own sign-off
run, and its own drop is 0.29% against its 0.6% share. The whole block draws
217.3 mW at the workload on run 21, an estimate: 172.9 mW in the four
partitions, about 23.1 mW in the fill buffer's register files and 21.4 mW in
the top's own cells. With each bump fed over its 16 um pad and each partition
at 43.36 mW, sign-off's ir group gives these drops on run 16:

====== ================= ===================== =========
Rail   Drop (estimate)   Worst node            Share
====== ================= ===================== =========
VDD    1.73% (12.1 mV)   middle of ``u_bank1`` 2.4%
VSS    1.69% (11.8 mV)   middle of ``u_bank1`` 2.4%
====== ================= ===================== =========

Most of the top's drop is on the M8 straps, 8.7 of the 12.1 mV on VDD. Release
1.0's run 14 read 331.7 mW and a drop of 4.77% on VDD with each macro counted
about twice, and those figures are superseded.

Clock
=====

Drive ``clk`` from the core clock at 0.952 ns and ``scan_clk`` from the tester
clock at 10 ns (specification, section Clocking). Both pins are at the middle
of the load/store field. ``l1d_clock_mux`` at the root of the block's clock
tree selects ``scan_clk`` while ``test_mode`` is high and ``clk`` otherwise.
One tree from that mux clocks the top's registers, the fill buffer macros and
the ``clk`` pins of the four partitions, and the tree builder balances each
partition pin against the insertion delay of the partition's views. The tree
is built from SLVT buffers at both levels, the mux takes ``clk`` straight from
the buffer at the pin, and the top's clock gates are SLVT ICGx4 cells. The
block has no other clock, no generated clock and no asynchronous input.
``scan_clk`` enters through a BUFx4 at its pin.

The port budgets count from the mean clock arrival at the block's registers.
Treat ``clk`` as one clock sink whose insertion delay is that mean arrival,
and balance your tree so that the registers of the neighbors that meet the
block's pins see the same mean arrival, at SS and at FF. The minimum port
delays are zero, so hold at the pins also assumes that your registers are not
clocked earlier than the block's mean arrival by more than your own clock to
output and wire delay.

============================================ ================== ==================
Figure (estimates)                           SS                 FF
============================================ ================== ==================
mean arrival at the top's registers          402.1 ps           266.3 ps
earliest and latest of those registers       383.7 and 425.6 ps 252.0 and 283.5 ps
skew of those registers                      41.9 ps            31.4 ps
fill buffer clock pins against that mean     -14.1 to -1.4 ps   -9.6 to +2.2 ps
partition ``clk`` pins                       227.7 to 267.2 ps  153.9 to 186.5 ps
partition insertion delay, from its views    170.9 ps           114.0 ps
partition registers against the top's mean   -3.6 to +36.0 ps   +1.7 to +34.3 ps
============================================ ================== ==================

The arrivals are those of run 21, from the clock report of its final stage,
and the partition's insertion delay comes from the views of the partition
layout that run 21 was built on, whose tree is SLVT (run record *Top run 21:
hold padding, the clock trees and the spine's long nets*). The mean arrival
at SS was 485.1 ps in release 1.1 and is 402.1 ps in run 21, against the top's
own target of 381 ps. Expect the mean to move with the next layout, and take
it again from that release's views. The insertion of ``scan_clk`` has not been
reported on its own. It passes the same tree from the root mux, and the shift
budgets of 3 ns at a 10 ns period leave ample room.

Port budgets
============

Each port has an input and an output delay of the same budget, counted from
the mean clock arrival at the block's registers. For an input your logic must
bring the data to the pin within the budget after that arrival. For an output
you get the budget from the pin to the setup of your register. The minimum
delays are zero. The block was timed with a BUFx2 driving every input, and
with 3 fF on the load/store and ``scan_out`` outputs and 10 fF on the L2
outputs in ``func``, 10 fF on every output in ``shift``.

================================================================== ========== =========
Pins                                                               ``func``   ``shift``
================================================================== ========== =========
``req{p}_*``, ``rsp{p}_*``                                         380 ps     3 ns
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``   380 ps     3 ns
``l2_req_*``, ``l2_fill_*``                                        475 ps     3 ns
================================================================== ========== =========

Setup is checked at SS with 30 ps of uncertainty and hold at SS and FF with
8 ps, both with 5% derates. The top meets both:

================================================ =============== ===============
Timing of the top (estimates)                    Setup at SS     Hold
================================================ =============== ===============
sign-off, release 1.1, worst of modes, corners   +4.8 ps         +10.7 ps
flow's extraction, run 19                        +16.0 ps        +18.2 ps at FF
flat across both levels, release run, every case +15.9 ps        +10.5 ps at FF
================================================ =============== ===============

The repair on the routed wires keeps 15 ps of setup margin, because on run 18
sign-off's extraction left a path at -2.7 ps that the flow's extraction had
repaired to +7.3 ps or more.

Crosstalk is a check that was not run. It is neither repaired nor analysed
at either level. The router's repairs against switching neighbours were left
out, because on the top they added about 40,000 buffers (run record *Top run
09: repair volume, scan clock buffer and the fill buffer's grid*, section
Cause), and the sign-off command has no crosstalk analysis. No timing figure
of the block includes coupling delay.

L2 port
=======

The L2 request pins are driven from a two-entry queue in the cache, through a
2:1 multiplexer after its registers (interface document, section L2 request
port). A request stays unchanged from the cycle in which it is presented until
the L2 accepts it, and while the L2 holds ``l2_req_ready`` high the port can
carry one request in every cycle. ``l2_req_ready`` reaches only the queue's
valid flags, its read pointer and the pointer's copies, and the flag
``u_l2_if.accepted_store``, which releases an accepted store's slot and
acknowledgement entry a cycle later (commit 8404faf). On run 14 the release
was still made in the cycle of the accept, and this store path and the paths
from the fill pins into the fill buffer's write pins missed their timing.
Runs 17 to 19 are built with the registered accept and the registered fill,
and run 19 meets setup and hold at the L2 port in sign-off (section Port
budgets).

A read takes its miss ID (``l2_req_id``) as it enters the queue, which can be
while another request is presented, and the ID stays outstanding until its
fill has been accepted. You therefore cannot tell from the pins which IDs are
free, and the L2 must send fills only for reads that it has accepted
(interface document, section L2 requests).

The fields of every port mean something only while its valid is high. You
can leave the fields of the load/store request ports and of the fill port
unknown while their valid is low (interface document, section Transfers). Only
``l2_req_op`` and ``l2_req_id`` are reset in the queue, so the other L2 request
fields can be unknown while ``l2_req_valid`` is low, and the L2 must not use
them then.

Reset
=====

``rst_n`` is synchronous to ``clk`` and is timed like the load/store pins.
Keep ``clk`` running while it is low, and hold it low for at least one rising
edge. Reset the L2 network stop together with the cache, because a fill for a
read sent before the reset must never arrive after it. The cache keeps
accepting requests for a few cycles after ``rst_n`` falls and drops them, and
its ready outputs rise some cycles after ``rst_n`` rises. The interface
document gives both counts (section Reset), and your logic must wait for
ready.

Scan
====

The block has 40 scan chains at its pins. Chain 8 *b* + *k* runs from
``scan_in[8b+k]`` through chain *k* of ``u_bank<b>`` to ``scan_out[8b+k]``,
and chains 32 to 39 run through the top's own flops. No inverter stands
between the pins and the partitions.

=========== ======================= ==========================================================
Chains      Through                 Flops
=========== ======================= ==========================================================
0 to 31     the four partitions     599, or 600 for chains 3 and 7 of each partition
32 to 39    the top                 1,388, or 1,389 for chains 33, 35, 36, 38 and 39
=========== ======================= ==========================================================

The flops have inverting outputs, and a chain of an odd number of flops ends
in an inverter, so every ``scan_out`` repeats its ``scan_in`` uninverted
after as many shift cycles as its chain has flops. Each of the top's chains
ends in an INVx3 (1,389 flops) or a BUFx3 (1,388 flops) before its
``scan_out`` pin. A full load takes 1,389 cycles.

The top's lengths are those of run 19, whose 11,109 flops include the fill
register and the registered L2 accept. The partition's lengths are those of its
signed-off layout. The scan shift simulation of release 1.1's clean
``make signoff`` shifted a pattern through all 40 chains from the pins. The top's chains are
stitched by location after global placement and stitched again by clock leaf
after the clock tree (run record *Top scan chains stitched again by clock
leaf*), so their lengths come with each layout's stitching report.

Modes
=====

========= ============= =========== ============ ======================================
Mode      ``test_mode`` ``scan_en`` Clock        Use
========= ============= =========== ============ ======================================
``func``  0             0           ``clk``      normal operation
``shift`` 1             1           ``scan_clk`` loading and unloading the 40 chains
========= ============= =========== ============ ======================================

Change ``test_mode`` only while both clocks are stopped, since it switches the
clock root. Park the clock that the root mux does not select low. A scan test
leaves the cache in an arbitrary state, so assert ``rst_n`` in ``func`` mode
before normal operation. Capture cycles run with ``test_mode`` high and
``scan_en`` low on ``scan_clk``.

Partition pins and budgets
==========================

You need this section only if you time or route against the partition
abstract. The partition has 892 signal pins on M5 along its south edge, in the
order of the spine from west to east: the four port request buses, the bank
command, the controls of the write-data and install bus and of the response
bus, the data of both buses interleaved by byte (``wr_mask[k]``,
``wr_data[8k+7:8k]``, ``rsp_data[8k+7:8k]`` for k from 0 to 31), the event bus,
the sweep controls and the scan pins, with ``clk`` and ``rst_n`` in the middle
of the row. The abstract blocks M1 to M5 over the whole partition and M6 only
where the partition has M6 wires, vias and supply straps. The write-data and
install bus carries no install tag or local number. The pins
``wr_vtag[34:0]`` and ``wr_number[3:0]`` are gone, since a primary fill
writes its tag entry from its allocation register. An abstract that still has
them is out of date, and the top leaves its 156 inputs (four partitions of 39)
open against it.

.. figure:: ../runs/l1d_bank_routed.png
   :alt: The routed bank partition

   The routed bank partition, with its eight data SRAMs along the north edge
   and its signal pins along the south edge.

Every partition pin has an input or output delay of 400 ps in the functional
mode and 3 ns in shift, counted from the mean clock arrival at the partition's
registers. The specification derives the split in its section Timing budgets.

Changes after release 1.2
-------------------------

Release 1.3 fixes four faults (design review, rows E1 to E4). Both its levels
are new runs of their flows on the patched RTL, so from release 1.3 you take
anew:

- the partition's GDS, its Liberty at SS, TT and FF, its netlist, its SPEF and
  its LEF, whose M6 obstructions follow the new run's wires;
- the top's GDS, netlist and SPEF, and the hand-off SDC of both levels
  (``make eco-handoff``).

These stay as in release 1.2, and sign-off's ``[frozen]`` check compares them
at both levels: every port, the partition's pins, their order and the LEF
outline.

The layout ECOs of run 28, of E1 on release 1.2's routed partition and of E2 on
release 1.2's routed top, keep release 1.2's placement and clock tree at both
levels as well. They are signed off but not yet cut as a release, and the top's
ECO holds E1 and E2 alone. Should a release take them, chip integration takes
anew:

- the partition's GDS, its Liberty at SS, TT and FF, its netlist and its SPEF;
- the top's GDS, netlist and SPEF.

And these stay as in release 1.2: every port, the partition's pins, their
order and its LEF, which the layout ECO hands on as release 1.2's. Its M6
metal lies inside release 1.2's M6 obstructions, so the top's wires over the
partitions stay legal (``make eco-abstract-contract`` compares the ECO's drawn
LEF and its DEF with release 1.2's abstract: size, pins and the obstructions
below M6 equal, and no M6 metal outside). A LEF drawn from the ECO's own wires,
grown by 50 nm as release 1.2's are, reaches up to 34 nm past release 1.2's
obstructions where a wire runs at their edge, so it is not handed on.

The block has no spare cells, so a change made after its base layers are fixed
in a chip would have to be an all-layer ECO. That is an open point.

Estimates and open points
=========================

The SRAM macros (``fakeram_256x64``, ``fakeram_32x46`` and
``fakeregfile_64x64``) have views at the typical corner only. Each of their
Liberty files holds one operating condition, 0.7 V and 25 C, and the flow
reads the same file among the SS and among the FF libraries, with a 10%
derate on the macros' delays. Every figure that passes through a macro or
counts its clock pins or its supply current therefore rests on a typical
view, and is an estimate: every timing figure of both levels, the partition's
Liberty views, the clock arrivals above, the power and the static drop. The
top's figures also rest on the partition's abstract and Liberty views.

These points are open in release 1.2, and ``signoff/pending`` lists the
first three:

- The mean clock arrival at the top's registers is 402.1 ps at SS against the
  top's own target of 381 ps (section Clock).
- The global router leaves 8,558 tracks of overflow after the clock tree on
  run 21, where the design review asks for none (R8). The detailed route of
  run 21 has no violations.
- The top holds 61,109 standard cells after routing against 32,253 at
  synthesis, most of them repeaters of the spine's long nets and hold cells of
  the inputs.
- Crosstalk is neither repaired nor analysed at either level (section Port
  budgets).
- Capture with ``test_mode`` high and ``scan_en`` low is not timed as a mode
  of its own.
- The transitions of ``scan_en`` between shift and capture are not timed,
  since both modes hold it constant.
- The block has no spare cells, so a change after its base layers are fixed is
  an all-layer ECO (section Changes after release 1.2).

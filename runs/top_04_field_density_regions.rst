Top placement: pin field, density and the L2 interface
======================================================

These runs placed the top netlist synthesized from the RTL as it stood in the
middle of the size revision (31,027 cells, 10,443 flops), on the routed
partition views (185.328 x 93 um, strip 795.312 x 150 um). Each run went from
the floorplan through scan stitching, global placement, setup repair after
legalization and a global route of the placement (``make place-top``, about
2 minutes on 4 threads). Timing is at SS with scan flops, clock gates, 5%
derates and 30 ps setup uncertainty, the partitions' clk pins clocked 200 ps
ahead of the top's registers as the tree will clock them. Overflow counts the
gcell edges over the router's adjusted capacity.

Cause
-----

The first run on this netlist, with the load/store field packed to about 24
pins a micron (M3 at 0.072 um and M5 at 0.096 um, 104 um wide), a density of
0.55 and a region holding ``u_l2_if`` at the east end, overflowed by 254,220.
The worst setup paths all started at the L2 pins:

::

   l2_req_ready u_store_buffer.ack_fault[1]$_DFFE_PP_  -134.8
   l2_fill_id[3] u_fill_buffer.g_slice[1].u_ram.u_macro -131.9

Three causes were separated by single changes:

- The packed field forces its 2,532 wires to spread sideways in the lowest
  part of the spine. At 0.30 density it overflowed six times as much as the
  243 um field (103,658 against 17,651), and at 0.55 twice as much.
- The placer treats a region as a fence. Only the registers carry their
  module's name, so the region kept the unit's logic and every repair buffer
  of its nets outside, in a wall along its edge. Each region tried made timing
  and congestion worse, up to -9 ns with two regions.
- At 0.55 the cluster is dense enough that its own wiring fills the horizontal
  layers the partition buses need. At 0.30 the placer spreads units along the
  whole spine (the context table landed 300 um from its ports). 0.40 to 0.45
  gave the least wire and the least overflow.

Left free, the L2 interface sat with its event FIFOs near the banks, 400 um
from ``l2_req_ready``, which selects the FIFO to read in the same cycle.

Fix
---

- The field stays 243 um wide, alternating M3 and M5 at 0.096 um.
- Placement density 0.45, no regions.
- The 41 registers and the clock gate around the L2 request decision (the
  FIFOs' read pointers, counts and head flags, the round-robin pointer, the
  request valid flag and the request registers' gate) are fixed beside the
  L2 request pins during global placement and freed before legalization
  (``flow/l1d/anchors.tcl``). The request data registers stay free: fixed at
  the pins they drew the 2,048 store buffer slot bits east with them and
  raised the overflow to 7,906.
- Each partition's scan pins stand on the south edge straight under the
  partition's own, so the functional-mode paths through its scan arcs are one
  wire across the spine (those of partitions 1 and 2 step just outside the
  field). No exception is needed for them.
- The global route keeps 25% of M2 and 15% of M3 to M7 in reserve
  (``flow/l1d/fastroute.tcl``) in place of the platform's 25% on every layer.

==========================================  ========  ========  =========  ==========
Run (field, density, guidance)              WNS ps    TNS ps    Overflow   Widest cut
==========================================  ========  ========  =========  ==========
104 um, 0.55, region u_l2_if                -134.8    -14,822   254,220    2,777
243 um, 0.55, region u_l2_if                -85.4     -51,407   131,718    2,648
243 um, 0.30, none                          -83.5     -5,616    17,651     2,256
104 um, 0.30, none                          -252.0    -33,779   103,658    2,314
243 um, 0.30, region u_l2_if from 586 um  -672.0    -186,244  478,341    3,108
243 um, 0.40, none                          -64.2     -2,190    10,493     1,859
243 um, 0.45, none                          -63.5     -2,467    1,246 *   1,977
243 um, 0.45, 41 anchors                    +13.5     0         2,061 *   1,998
==========================================  ========  ========  =========  ==========

\* with the new reserve of 15% on M3 to M7; the same placement at 0.45 had
13,517 with the platform's 25%. The widest cut counts logical nets across the
spine, buffers joined. Two runs with regions holding three or all units were
stopped in repair at -1,272 and -9,062 ps.

From the last run (``top_04_placement.png``, ``top_04_congestion.png``)::

   worst slack max 13.5
   tns max 0.0
   Total  9275616  2425542  26.15%  5 /  2 / 2061
   [INFO GRT-9010] ... exceed the adjusted capacity ...; all have free tracks.

==========  ==========  ======  =======  ======
Layer       Cluster     Spine   East     Total
==========  ==========  ======  =======  ======
M2          745         6       0        751
M4          922         27      0        949
M6          358         1       0        359
others      0           0       2        2
==========  ==========  ======  =======  ======

What it decides
---------------

Setup at SS after placement meets the -48 ps target. The overflow is not
zero: 2,061 tracks remain, all in the cluster under bank 2 (x = 400 to
520 um, mostly in the upper half of the spine, where the broadcast buses run
under the partitions' pin rows), and none in the east column. At the worst
cut about 2,000 logical nets cross a spine whose M2, M4 and M6 hold about
2,600 after the reserve, so the cluster's own wiring has little room left.
The denser pin field of the floorplan document was not kept: on this netlist
it crowded the spine far more than the 243 um field.

Not checked here: hold, which waits for the clock tree, and the spread of the
results between placements with other thread counts (the same settings gave
-45.7 and -63.5 ps on 2 and 4 threads).

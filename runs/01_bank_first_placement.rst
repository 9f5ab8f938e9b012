Bank partition, first placement
===============================

This run took the complete bank RTL through synthesis, floorplan, power grid,
scan and timing-driven global placement (``make place-bank``). The floorplan
scripts had been brought up on an earlier synthesis of partial RTL (12,600
cells, 3,855 flops), which was only synthesized and never placed.

Synthesis gave 13,120 cells and 3,906 flops, 1,999 um² of cells and
5,751 um² of macros, with 92.6% RVT, 3.7% LVT and 3.8% SLVT cells. At 54%
utilization this asks for a core about 168 um wide, less than the data macro row,
so the row set the outline (177.12 x 93 um, 53.0% placed utilization).

Timing at SS after global placement and ``repair_design`` met with room:

::

   worst slack max 83.3
   tns max 0.0
   worst slack min 15.2

The worst path runs from the tag macro of way 1 (240 ps with its 10% derate)
through the tag compare to a poison flop of the set state.

Cause
-----

The static IR drop of the first complete grid was over the partition's share
of 0.6%: 6.35 mV (1.01%) on VDD and 8.74 mV (1.39%) on VSS at 0.63 V. The
drop map put the worst points beside the tag macros and in the short rows at
the data channel mouths. With M5 straps every 5.4 um, a cell row reaches M5
through one via stack every 5.4 um, and each tag macro (6.08 um wide) had only
two M5 straps of each net down to its M4 supply pins.

Fix
---

The core M5 straps went to a 2.7 um pitch, and the macro grid lays its own M5
straps every 1.35 um across each macro. Changing only the M6 pitch (5.4 to
2.7 um) or only the macro straps was tried on the same placement and gave
less than 0.1 mV, since neither touched the rail-to-M5 path.

=========================  ============  ============
Figure                     Before        After
=========================  ============  ============
VDD worst drop             6.35 mV       2.43 mV
VSS worst drop             8.74 mV       3.31 mV
Share of 0.63 V (worst)    1.39%         0.53%
Worst setup slack          +83.3 ps      +83.3 ps
=========================  ============  ============

Not checked here: routing congestion and DRC (the flow stops after global
placement), hold with a clock tree, and the drop at the typical corner that
sign-off uses.

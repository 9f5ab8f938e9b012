Bank partition outline and channel grid
=======================================

Cause
-----

The specification sizes the narrowest partition as the data macro row with a
2 um halo at each end, about 178 um. The first outline put the row's end
macros 0.3 um from the core edge (177.12 um die), under that figure. The
outline script now takes the row plus both end halos (177.76 um of core) as its
floor, and the macro script keeps 2 um free at each end of the row. The die
became 180.144 x 93 um. The logic is smaller than planned (about 13,000 cells
at synthesis against 24,000), so the row still sets the width and placed
utilization is 52.1% rather than 54%.

On the new placement the drop at one channel mouth rose to 3.79 mV (0.60%) on
VDD and 4.90 mV (0.78%) on VSS. The worst cells were repair buffers in the top
row of the slice 2 mouth, at the east end of a 6 um row. The macro grid's 2 um
halo had cut the core M5 strap nearest each macro, so the mouth rows reached M5
only at two points, both toward the west end.

Fix
---

The macro grid's halo went to 0.5 um, which keeps the core straps that run
beside a macro, and the core M5 pitch went to 2.16 um. A 1.8 um pitch gave the
same worst point (the tag macros, 2.43 mV) for more M5 tracks; a denser M6
(2.7 um) lowered the tag macros but left the mouth as it was.

=========================  ===============  ===============  ===============
Figure                     Before           After            Latest RTL
=========================  ===============  ===============  ===============
Die                        180.144 x 93 um  180.144 x 93 um  180.144 x 93 um
Cells after placement      15,003           15,003           14,809
Utilization                52.1%            52.1%            52.1%
Worst setup slack (SS)     +63.7 ps         +63.7 ps         +57.4 ps
Total negative slack       0                0                0
Worst hold slack (ideal)   +14.0 ps         +14.0 ps         +14.1 ps
VDD worst drop             3.79 mV (0.60%)  2.43 mV (0.39%)  2.14 mV (0.34%)
VSS worst drop             4.90 mV (0.78%)  1.89 mV (0.30%)  1.76 mV (0.28%)
=========================  ===============  ===============  ===============

The last column is the same flow on the bank RTL of a later revision
(12,875 cells and 3,906 flops at synthesis; 87.0% RVT, 9.0% LVT and 4.0% SLVT
cells after placement). For it the data and tag macros also got grids of their
own, with strap offsets (0.4 and 0.3 um) that put every M5 strap either wholly
on the span of the M4 supply pins or clear of it. With one offset for both, the
last strap of each macro had ended on the pins' edge, where the grid step left
out 275 M4 to M5 vias. The tag macros' drop fell from 2.43 to 2.14 mV.

The worst setup path of the last column comes in on ``req_issue_port[1]`` with
the 330 ps spine budget and ends at ``u_issue.c3_set[3]``:

::

   330.0  330.0 v input external delay
    86.0  471.0 v _15805_/Y (OR5x2_ASAP7_75t_SL)
    99.5  570.5 v _15864_/Y (OA332x1_ASAP7_75t_R)
   104.3  818.6 ^ _15875_/Y (AO332x1_ASAP7_75t_R)
           57.4   slack (MET)

The C4 path from a tag macro through the compare to the address of the
farthest data macro (``u_ram_h0_s0``) had +119 ps on the first outline.

Not checked here: routing congestion and DRC, hold after a clock tree, and
the drop at the typical corner that sign-off uses. The logic power in the drop
analysis is the power report's at its default activity (about 9 mW a
partition), not a workload's.

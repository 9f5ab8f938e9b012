First top run on the design, through the clock tree
===================================================

This was the first run of ``make place-top`` on the synthesized top (45,186
cells and 16,770 flops, with the partition as a black box) and on the
partition's early abstract. It went through the stock clock tree step and the
stock global route. Two flow faults were found, and the run showed that the
route must be judged on the placement itself.

Cause
-----

The abstract was rewritten during the first attempt (177.12 um wide, then
180.144 um), so the floorplan and the later stages saw two outlines. That
attempt also inserted 14,458 hold buffers after the clock tree. The stock flow
repairs there with the constraints as read before the tree, so every port
delay still counted from the ideal clock while the registers had 200 to 600 ps
of latency.

On the second attempt the constraints were read again once the tree was
built, so the port delays followed the registers' mean arrival. The tree
itself had a latency of 4 to 600 ps and a skew of 596 ps, and repair still
added 6,757 hold buffers after the tree and 9,995 by the end of global route.
The route then carried the hold buffers as well as the design.

Fix
---

- The run copies the abstract into ``build/l1d/abstract`` and works on the
  copy, so a new abstract restarts the run from synthesis, never halfway.
- The global route of ``place-top`` now routes the placement itself, before
  the clock tree and hold repair, as the design review's check asks
  (``top_03_route_first_placement``). The clock tree and its repair belong to
  the next stage of the flow, which must read the constraints again after the
  tree (the port delays follow it) and bound the skew.

========================================  ==================
Figure (45,186-cell netlist)              Second attempt
========================================  ==================
Strip                                     774.576 x 150 um
Worst setup slack at SS after placement   -731.7 ps
Total negative slack after placement      -679,028 ps
Clock tree latency, skew                  4 to 600 ps, 596 ps
Hold buffers at the end of global route   9,995
Cells at the end of global route          114,928
Overflow at global route (router)         93,282
========================================  ==================

From the global route log::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2       1311544   761879     58.09%      4 /  0 / 29329
   M4       1285164   831457     64.70%      3 /  0 / 30460
   M6        832642   557207     66.92%      3 /  0 / 33344
   M7       1864931   132743      7.12%      0 /  3 / 41

A later run on the next netlist (42,856 cells) with the tree's skew bounded at
60 ps (``clock_tree_synthesis -max_skew 60``) brought the registers to 129 ps
apart by the timer and the hold buffers after the tree to 5,611, still mostly
on the load/store inputs, whose registers sit behind clock gates about 70 ps
later than the mean arrival. Not checked here: detailed routing, DRC and the
fast corner.

Top spine congestion: placement padding, partition pins and M6 over the partitions
==================================================================================

The first route of the top (``runs/top_06_first_route.rst``) ended with
92,688 violations where the spine's horizontal layers ran out, and could not be
extracted. These trials looked for the cause at global placement and its
global route (``make place-top``, about 4 minutes each, all on the netlist of
the RTL at 070e6ad), and the promising one was taken through the clock tree
and detailed routing.

Cause
-----

About 2,000 nets cross the spine's middle cut under partition 2, against some
1,700 tracks of M2, M4 and M6 that the spine holds for signals there (the cut
counts of ``spine_cuts.rpt``). The cluster's own wiring needs its tracks on
the same layers, and at 45% density the cells' pins crowd M2 and M4 in the
lower half of the spine. M6 over the partitions was closed to the top, since
the partition's abstract blocks every layer the partition uses, although the
partition's own M6 holds only its supply straps and about a tenth of the
tracks (25,226 um of signal wire). Spreading the cluster wider (lower density,
a wider field) lengthened the crossing nets and made it worse.

=================================================  ========  =====  =========  ========
Trial (global route of the placement)              Overflow  Peak   Die >100%  WNS ps
=================================================  ========  =====  =========  ========
as built (runs/top_04 settings)                    5,807     127%   7.4%       +34.8
density 0.35                                       10,773    127%   8.1%       -44.1
field pitch 0.144 um (365 um wide)                 11,093    124%   9.2%       +24.2
field pitch 0.192 um (486 um wide)                 9,945     128%   8.4%       -16.4
no port buffers                                    19,139    131%   9.8%       +31.1
M6 opened over the partitions                      7,004     118%   8.3%       -30.1
padding 2 sites                                    3,886     116%   8.7%       -43.1
padding 4 sites                                    2,569     112%   6.6%       -264.1
padding 2, and 1 in legalization                   3,921     116%   8.8%       -58.8
partition data pins by byte                        15,123    123%   10.3%      +22.4
pins by byte, padding 2                            3,210     114%   7.3%       -32.9
pins by byte, padding 2, M6 opened                 602       116%   3.8%       -45.7
=================================================  ========  =====  =========  ========

Overflow counts tracks over the router's adjusted capacity. Peak and die share
are the router's own estimate of what detailed routing can fill. Each trial
is one placement; the same settings on another thread count or seed were not
run, and single changes moved the overflow by a factor of two either way.

Through the clock tree and detailed route:

====================================  ================  ===============
Stage                                 as built          pins by byte,
                                                        padding 2, M6
====================================  ================  ===============
global route after the tree           18,852, 137%      4,662, 119%
detailed route, 10 passes             92,688            0 at pass 10
====================================  ================  ===============

The kept run's detailed route reached 0 violations at its tenth pass. Its
last check then found 11 on the supply: eight V6 cuts of VSS over partition
0 and three M6 spacings between VDD and partition 0's obstructions, which had
been grown by 0.05 um. A run with the obstructions cut to the wires' exact
shapes (half the 0.032 um width round the centre line) was worse: its route
stalled at 34 violations, ten of them shorts, around a partition pin
(``wr_data[17]`` of ``u_bank1``) under one of the spine's M5 straps, and the
routed repair did not close them in 20 minutes. The 0.05 um margin was kept.

Fix
---

- The partition's write and response data pins are interleaved by byte, as
  the field is (``flow/l1d_bank/pins.tcl``), so byte k of partition 2's buses
  stands over byte slice k.
- Global placement pads each cell by two sites on each side
  (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``).
- The partition's abstract keeps M6 open except for the partition's own M6
  wires and vias (``scripts/open_abstract_layer.py``, run by ``views-bank``).
  The partition still routes M1 to M6 and the top M1 to M7; the top's wires
  over a partition use M6 between the partition's own shapes, and M7.

The script that opens the layer stops on a bad input rather than write a
closed or empty abstract::

   open_abstract: FAIL no NETS section in /tmp/oal/nonets.def
   open_abstract: FAIL no obstructions in /tmp/oal/noobs.lef
   open_abstract: FAIL expected one M7 obstruction

What it costs
-------------

Setup at placement falls from +34.8 to -45.7 ps, and after the tree's
repair to -111.3 ps. The worst ends are the enables of the store buffer's and
the L2 FIFOs' clock gates, whose clock pins arrive 250 ps before the
registers they gate (``runs/top_08`` follows that).

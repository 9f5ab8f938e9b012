Top runs 17 and 18: the load/store field's west end, and a wider field
======================================================================

Run 17 is the first top with the registered L2 accept (commit 8404faf) and the
partitions' own M7 straps (run 16). It was built with ``make gds-top`` on 4
threads from synthesis, on the partition views of release 1.0.

What failed
-----------

Run 17's detailed route stopped after 8 rounds and 43 minutes with 2,618
violations, and the flow ended there ("Design has unrouted nets"). The router
gave its reason: "the count falls too slowly to reach 0 (2071 to 2009 in 16
passes)". Every violation but 16 lies at x = 400 to 460 um and y = 0 to 30 um,
at the west end of the load/store field (pins from x = 364 to 607 um at
0.096 um), mostly end-of-line keep-outs and shorts on M4 and M2. The global
router had shown the same place before: 42,983 tracks of overflow after
placement and 24,905 after the tree, all of it horizontal, in a band from
x = 400 to 460 um over the spine's whole height. The nets on those edges are
the response data outputs (``rsp0_data`` to ``rsp3_data``, 8,250 of the
edges' net names) and ``rsp0_tag``.

Cause
-----

In run 17's placement the port buffers of the low bytes' response data stand
west of their pins, up to 46 um (``rsp0_data[40]``: pin at x = 397.2 um,
buffer at 351.7 um, its driver at 349.7 um), and the cells of the spine lie
between x = 240 and 740 um at 25 to 33% of the area. Every wire that reaches a
pin east of a cut through the field's west end crosses that cut along the
bottom of the spine. Runs 14 to 16 had the same band (8,121 and 11,460 tracks
after the tree) and routed; run 17's placement tipped it. A denser field
(0.072 and 0.096 um, 104 um wide) had crowded these tracks far more
(runs/top_04_field_density_regions.rst).

Fix
---

``flow/l1d/pins.tcl`` stands the field's pins 0.144 um apart, the next pitch
that keeps the M3 and M5 pins on their tracks, so the field is 365 um wide
(x = 303.0 to 667.6 um) about the third partition's middle. The scan pin
groups at its ends move with it.

=====================================  ============  ============
Figure                                 run 17        run 18
=====================================  ============  ============
field, x (um)                          364 to 607    303 to 668
global route after placement, tracks   42,983        6,341
slack at SS after placement (GR)       -239.1 ps     -110.9 ps
TNS at SS after placement (GR)         -42,863 ps    -11,610 ps
overflow after the tree, tracks        24,905        5,254
detailed route violations              2,618 (ends)  0
flow: setup SS / hold FF, final        not reached   +7.3 / +18.2 ps
SLVT share                             not reached   23.35%
mean register arrival SS, routed       not reached   485.1 ps
=====================================  ============  ============

Run 18's band is gone from the field's west end. The overflow that remains
after the tree (5,254 tracks: M2 2,380, M4 1,477, M6 1,369) lies mostly at
x = 350 to 400 um (3,118 tracks, around the channel between ``u_bank1`` and
``u_bank2``) and at x = 600 to 650 um (844). Its nets were not examined. It is
still above the design review's none (R8); the detailed route closed clean.

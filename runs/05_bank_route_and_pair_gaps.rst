Bank partition routing and the gaps between data pairs
======================================================

The partition was routed on M2 to M6 (``make route-bank``), with M1 for the
cell pins and rails. Global routing ended with no overflow, at 18.6% of the
routing resources used. Detailed routing ended with two violations, both in
``5_route_drc.rpt``:

::

   violation type: Metal Spacing
           srcs: inst:u_data.u_ram_h0_s2.u_macro inst:u_data.u_ram_h1_s1.u_macro
           bbox = (90.1060, 49.6800) - (90.1260, 91.6800) on Layer M4
   violation type: Metal Spacing
           srcs: inst:u_data.u_ram_h0_s3.u_macro inst:u_data.u_ram_h1_s2.u_macro
           bbox = (133.5760, 49.6800) - (133.5960, 91.6800) on Layer M4

Cause
-----

The data macro row set the core's width, so the macro placement had only
0.22 um to share among the five gaps of the row. The pairs of slices 1 and 2,
and 2 and 3, stood 0.02 um apart, and the M4 edge shapes of the two macros
broke the spacing rule along the full 42 um of their height.

Fix
---

The outline now counts at least 1 um for each of the five gaps (both ends and
between the pairs) into the narrowest core, and the floorplan check holds the
pairs at least 0.9 um apart (1 um less the site snap).

=============================  =================  =================
Figure                         Before             After
=============================  =================  =================
Die                            180.144 x 93 um    185.328 x 93 um
Gap between pairs              0.02 to 0.05 um    1.00 um
Router violations              2                  0
Global route overflow          0                  0
Worst setup slack (SS, final)  not reached        +39.1 ps
Worst hold slack (FF, final)   not reached        +8.6 ps
=============================  =================  =================

The final figures are those of ``6_timing.rpt``, with the extracted
parasitics read for each corner. Detailed routing took about 5 s on four
threads and the whole flow from synthesis to GDS about 2 minutes.

Not checked here: the sign-off checks, which ``06_bank_first_signoff`` runs on
this layout.

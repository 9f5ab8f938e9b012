Top run 16: the static drop to the partitions and the fill buffer grid's M6 bends
=================================================================================

Run 14's whole sign-off run failed ir with 6.30% on VDD and 5.88% on VSS, and
4.77% and 4.68% with each bump fed over its 16 um pad, against the top's share
of 2.4%. The worst nodes are the partitions (``u_bank1`` on VDD, ``u_bank2`` on
VSS), and the limits then counted each macro's power about twice, so each
partition drew 69.78 mW.

Cause
-----

The command's ``ir/VDD.current.csv`` shows how the partitions are drawn: each
partition's current leaves the grid at one node on every M6 supply pin, at the
partition's middle (x = 291.96 um for ``u_bank1``). The top's M7 straps stood
10.8 um apart, so on every pin the current ran up to 6.4 um along the 0.288 um
M6 to that node. ``scripts/ir_split.py`` walks from the worst node towards the
bumps along the edge of most current and adds I x R of each wire (sheet
resistance of the sign-off extraction, strap widths given). On run 14:

=============================  ===========  ===========
Element                        VDD, mV      VSS, mV
=============================  ===========  ===========
M6 pin, strap to the middle    20.3         17.6
M7                             0.0          3.0
M8                             11.1         8.2
M9                             2.6          4.4
total at the node              33.4         32.8
=============================  ===========  ===========

The walks close within 0.7 mV of the reported drop, with the vias taken as
the remainder. The partition's own pin takes 61% of the drop on VDD and 54% on
VSS, and M8 most of the rest.

Fix
---

The locked limits now count each macro's power once, so a partition draws
43.36 mW in its own run (commit c04f8d7). ``flow/l1d/pdn.tcl`` gives the
partitions' macro grid M7 straps of their own, 0.544 um wide at a 5.4 um pitch
(the strip's are 10.8 um), with a pair astride each partition's middle (VSS
0.4 um west of it, VDD 0.4 um east) and M7 to M8 vias at every crossing. The
partitions' pin vias from M7 double from 289 to 578 a rail. The fill buffer's
macro grid had ended an M6 strap at the macros' top edge, where its vias to the
M5 straps were cut down and bent it (24 of 'M6 may not bend' at y = 132.35 um);
its M6 straps now start 2.9 um into the macro, so that each pair crosses the
M5 straps whole.

Result
------

``signoff run signoff/l1d.toml --only power,ir`` on run 16 (the layout of run
15's RTL with the new grid, built with ``make gds-top`` on 4 threads):

=============================  ===========  ===========  ===========
Figure                         run 14       run 16       limit
=============================  ===========  ===========  ===========
power, whole block             331.7 mW     218.9 mW
power of each partition        69.78 mW     43.36 mW
drop VDD (bumps over pads)     4.77%        1.73%        2.4%
drop VSS (bumps over pads)     4.68%        1.69%        2.4%
VDD, M6 pin to the middle      20.3 mV      2.0 mV
VSS, M6 pin to the middle      17.6 mV      1.1 mV
VDD, M8                        11.1 mV      8.7 mV
=============================  ===========  ===========  ===========

Run 16's VDD walk closes within 0.1 mV (12.0 of 12.1 mV: M6 2.0, M8 8.7, M9
1.3). Its VSS walk wanders along M8 and overshoots by 1.8 mV, so only the pin's
share is given for VSS. The worst nodes are still the partitions' middles,
``u_bank1`` on both rails. M8, 1.6 um wide at an 8 um pitch, now takes most of
the drop; it was not widened.

Not checked here: drc and every other group; the whole run on run 17 covers
them. Run 16 missed setup at SS by 20.6 ps on ``l2_req_ready`` (flow report),
which the registered L2 accept (commit 8404faf, run 17) removes.

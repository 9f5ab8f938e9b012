Run 28: layout ECOs of E1 and E2 by patched netlists, on release 1.2's routed partition and top
===============================================================================================

Run 27's layout ECO of E1 passed every check of its sign-off run but its setup
goal, and the one top laid out on its views stopped in detailed route. This run
reads why, and builds both layout ECOs that the release asks for: E1 on release
1.2's routed partition and E2 on release 1.2's routed top, with the partition's
ECO views. Figures are from 2026-12-24 on this machine, 4 threads for every
layout session, in the working build folder at the content of commit 1c54ae9 (the sign-off
runs and own checks; the layout scripts are those of 594f833).

Why run 27's views did not serve the top
----------------------------------------

Release 1.2's partition abstract leaves M6 open to the top except where the
partition's own M6 wires run (their shapes grown by 50 nm), and the top routes
over the four instances on that M6. ``scripts/abstract_contract.py`` compares a
changed partition with that contract: size, pin names, order and shapes, and
every obstruction below M6 must be the same, and the changed partition's M6
metal (wires at their width, via pads from the technology LEF and the DEF's
own vias) must lie inside release 1.2's M6 obstructions. Its results::

   release 1.2's own DEF against its abstract:  13,241 pieces of metal, 0 outside: PASS
   run 27's DEF against release 1.2's abstract: 22,644 pieces of metal, 24,679 pieces (448.1 um2) outside: FAIL
   release 1.2's DEF against its abstract with every other M6 obstruction taken out
      (make eco-abstract-contract-test): 7,942 pieces outside: FAIL, as it should

Run 27 routed every signal net again on M2 to M6 and put new M6 wires wherever
its router found room, so release 1.2's top wires over the partitions would
short with them; a new top on run 27's views had 348 violations left, mostly
on M2 and M4, where run 27's larger M6 use left the top less room. The cause
was read from the abstracts, not from the 348 markers themselves.

Keeping M6 inside the released obstructions
-------------------------------------------

``scripts/abstract_keepout.py`` writes the die less release 1.2's M6
obstructions as routing obstructions, which the ECO's script sets for the time
of its routes and removes before the write. Trials (scratch folders, the same
patch; the figures are the router's and the flow's own reports):

=====  ==============================================  ===================================================
Trial  Change                                          Result
=====  ==============================================  ===================================================
L      run 27's script, every signal net routed        7,268 violations left after 6 rounds; the router
       again, keep-out in rectangles as cut            rested (39,123 at the first round, against 8,333
                                                       without the keep-out)
L2     only the touched nets routed again              32,174 violations after 1 round
L4     nets with M6 wires in release 1.2 keep them     11,488 violations after 8 rounds
U1     the place-and-route tool's own ECO command      7,961 M6 spacing violations at the first round,
       (``update_layout``) on the patch tool's         between kept M6 wires and the keep-out
       patched netlist, keep-out as cut
U2/U3  the same on the patched RTL's synthesized       4,794 scan registers would change back to plain
       netlist                                         ones (the synthesized netlist has no scan): stopped
U4     patched netlist, no keep-out                    0 violations; 446 cells in, 179 out
U5     patched netlist, keep-out in strips one M6      0 violations; flow setup -29.4 ps (the repair
       pitch (64 nm) high                              margin was given in ns, 0.02 ps)
U7     U5 with a 30 ps repair margin and a repair on   flow setup +3.0 ps
       the extracted wires
V4     U7, then threshold swaps in place on the late   flow setup +41.2 ps, hold +8.7 ps at FF
       paths, start cells included, with the port
       drivers of the constraints
=====  ==============================================  ===================================================

Trials L to L4 show that a route of the cone walk's 1,871 cells cannot close
once M6 is held to release 1.2's footprint. The tool's own ECO command pairs the
patched netlist's cells with the routed ones by name and function and keeps far
more of them: its solver proves 842 nets of the patch equal to routed nets, and
446 cells come and 179 go, against the walk's 1,871 and 1,639. U2 and U3 show
why it is given the patch tool's patched netlist (the routed netlist with the
proved patch laid in) rather than the synthesized one.

The make runs
-------------

``make eco-bank-netlist`` runs ``eco/layout_eco_netlist.tcl`` with the tool's
steps in ``tools/eco_layout_steps.tcl`` on the patch tool's patched netlist
(unchanged from run 27: cec-equal to the patched RTL's synthesized netlist at
all 5,982 sinks). Every start cell stays FIRM, so none moves; the steps take
the netlist in with a 30 ps margin, route, repair on the extracted wires at
25 ps (hold 5 ps), swap thresholds within each cell's footprint on the late
paths to 60 ps, put the fill back and count the changes. ``make
eco-bank-final`` writes the final files. Four make runs, each changing what the
last one read:

=====  ===================================================  ========================  =============================
Run    Keep-out and settings                                Changes (the script's     Timing
                                                            count)
=====  ===================================================  ========================  =============================
28a    strips 64 nm high; threshold swaps to 50 ps          933 added, 179 removed,   flow +38.4 / +8.8 ps; sign-off
                                                            301 resized; 4,014 nets   slack +42.3 / +7.9 ps
                                                            rerouted, 187 clock nets
28b    keep-out 30 nm clear of the obstructions; swaps      960, 179, 356; 3,260      flow +39.3 / +8.4 ps; sign-off
       to 60 ps                                             nets, 155 clock nets      slack +44.4 / +7.8 ps; clock
                                                                                      skew 27.8 ps at SS (19.5 ps on
                                                                                      release 1.2)
28c    strips 32 nm high                                    939, 179, 291; 2,185      flow +49.4 / +10.1 ps; M6
                                                            nets, 5 clock nets        metal outside: 302 pieces
                                                                                      (4.5 um2) in gaps under 60 nm
                                                                                      between obstructions
28d    strips 32 nm high, no clearance; the clock           918, 179, 290; 2,047      flow +49.3 ps; 34 pieces
       metal and 64 nm round it left open                   nets, 1 clock net         (0.57 um2) outside: signal
                                                                                      wires 32 nm from clock wires
28     strips 32 nm high, no clearance; the clock           886, 179, 269; 2,113      flow +46.5 / +9.3 ps; contract
       trunks' non-default rule set aside for the routes    nets, 9 clock nets        PASS; sign-off below
       (adopted)
=====  ===================================================  ========================  =============================

What each step read: in 28a the 187 clock nets that the router routed again
moved the registers' clock arrivals (mean 169.8 to 176.5 ps) and took slack
from paths that the fix never touched, such as ``req_issue_port[0]`` to
``u_issue.c3_tag[3]``. M6's spacing table asks 72 nm beside metal wider than
33 nm, so the 64 nm strips counted as wide metal, and the clock wires, which
lie 34 nm inside the obstructions' edges, broke it; 32 nm strips count as narrow
(32 nm). The 13 clock trunks also carry a non-default rule of 64 nm spacing;
leaving 64 nm round the clock metal open (28d) let signal wires in there, 32 nm
from the clock, since the router spaces other nets from a clock wire by their
own rule. Setting the trunks' rule aside for the routes (28) keeps them clear of
the keep-out, and the rule is given back before the write, so the DEF keeps it.
Wires beside the clock trunks may now be 32 nm from them, as in 28d. Holding
the clock nets under ``dont_touch`` changed nothing (155 clock nets again).

The adopted run's report::

   keepout: 38657 rectangles of M6 kept out of the routes
   clock: the non-default rule of 13 clock nets set aside for the routes
   moved: 0 start cells after the netlist
   moved: 0 start cells after the routed repair
   moved: 0 start cells after the threshold swaps
   moved: 0 start cells after the fill
   cells: 886 added, 179 removed, 269 resized, 0 moved
   route: 2113 nets rerouted, 9 of them clock nets

``make eco-abstract-contract``::

   abstract_contract: 894 pins, size 185.328 x 93 um, M6: 13052 pieces of metal against 13199 shapes,
      0 pieces (0.000 um2) outside the released obstructions
   abstract_contract: PASS build/eco/l1d_bank/abstract_layout/l1d_bank.lef keeps the contract of
      build/l1d_bank/abstract/l1d_bank.lef

The partition's sign-off
------------------------

``signoff run signoff/l1d_bank_layout_eco.toml --record`` (10:28 to 10:40 UTC;
``runs/l1d_bank_layout_eco_signoff_verdict.txt``)::

   SIGNOFF PASS l1d_bank_layout_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

A first whole run of the same files (10:05 UTC) failed ``frozen``, because its
exceptions also named the 269 start cells whose threshold was swapped, which
``[frozen]`` with placement and clock tree counts as resized but not as changed;
the exceptions now name the 179 removed cells alone. It also failed ``goals``
on the pending row of run 27's setup miss, now met, and ``record`` against
run 27's figures.

The top's layout ECO
--------------------

E2 is a top change, and the top's fixes E3 and E4 are not in this ECO (E4's
clock gates need a new clock tree), so its reference is the RTL patched with E1
and E2 alone (``build/eco_e12``, ``make eco12-src``), synthesized as the top is.
``make eco-top-patch`` walks the changed registers' cones on release 1.2's
routed top::

   eco_rectify: routed: 61117 cells, synthesized: 31838 cells
   eco_rectify: 15453 sinks, 7 changed on the patterns
   eco_rectify: round 1: 121 cells added, 7 pins rewired, 100 cells removed, 0 sinks unequal by cec
   eco_rectify: patch: 121 cells added, 7 pins rewired, 100 cells removed, 333 nets touched, 146 cec runs

``make eco-top-final`` takes it into release 1.2's routed top with the same
script, the partition's layout ECO views (its SS Liberty for the repair), the
top's wire values and layers M2 to M7, no routed repair and no threshold swaps.
The tool's pairing keeps most of the walk's cells as routed ones::

   moved: 0 start cells after the netlist
   moved: 0 start cells after the fill
   cells: 36 added, 9 removed, 0 resized, 0 moved
   route: 134 nets rerouted, 0 of them clock nets

The flow's final steps then write the final files in ``build/eco/l1d_layout_eco``
and merge the GDS with the partition ECO's. The top's database keeps release
1.2's partition abstract; sign-off reads the ECO partition's LEF, Liberty and
GDS.

Which LEF the partition hands on
--------------------------------

The first whole sign-off run of the top's layout ECO on the partition's drawn
views (10:50 UTC, stopped at 11:20 during drc) failed ``routing`` with 50
markers on M6 between top wires and ``u_bank1`` and ``u_bank2`` (31 metal
spacing, 11 shorts, 7 end-of-line keep-out, 1 corner spacing), for example
``_13291_`` against ``u_bank2`` at (516.669, 66.598) um. The drawn LEF grows the
ECO's own M6 wires by 50 nm, as release 1.2's LEF grows release 1.2's, so where
an ECO wire runs at a released obstruction's edge, inside it, its drawn
obstruction reaches up to 34 nm past it, onto the spacing that the top's wires
keep from release 1.2's obstructions. The partition's metal itself lies inside
release 1.2's obstructions (the contract check), so the partition's layout ECO
hands on release 1.2's LEF, which covers all of it, with the drawn Liberty,
netlist and parasitics (``make eco-views-bank-layout``, after the check); the
drawn views stay in ``build/eco/l1d_bank/abstract_layout_drawn``. The same
check's size, pin and lower-layer comparisons found the drawn LEF equal to
release 1.2's there.

An earlier whole run (10:41 UTC, stopped) failed ``bench``, ``coverage`` and
``mutants`` on the ``recycle`` run, because the E1 and E2 copy in
``build/eco_e12/src`` was one left by an earlier session with E3's bench patch
in it; make writes that copy anew (``make eco12-src``) with E1's and E2's
patches alone, and the run after it passed them.

The partition's final files were written again at 10:42 UTC by a make run that
a change of ``eco/eco.mk`` set off; their DEF is byte for byte the one that the
partition's sign-off run read (sha256 37f51f33...), and only the GDS's stream
date differs.

The top's sign-off
------------------

The third whole run (11:24 UTC) passed every check but ``levels``: the
partition's final files had been written again at 10:42 UTC (below), and its
GDS, whose stream date changed, was no longer the one that the partition's run
had judged; its power figure then left the partitions out (53.94 mW). The
partition's whole run was made again on the same files (12:10 UTC, SIGNOFF
PASS, the same figures), and then the top's (12:21 UTC;
``runs/l1d_layout_eco_signoff_verdict.txt``)::

   SIGNOFF PASS l1d_layout_eco: 31 passed; not applicable: antenna, rebuilt, record

Its figures: setup +8.8 ps at SS and hold +3.8 ps at FF, against the ECO's own
+4.9 ps and +1.8 ps; ``[frozen]`` 36 cells added, 9 removed, 0 resized, 0
moved, 111 nets rerouted; drc 3 of 3 on 240 windows and lvs 7 of 7 on the
merged GDS; static drop 1.81%; block power at the workload 230.89 mW
(estimate), over release 1.2's 217.34 mW and release 1.3's 211.08 mW. The
partition ECO's power is 44.24 mW against release 1.2's 43.21 mW, which
accounts for about 4.1 mW of the 13.6 mW; the rest lies in the top's own
figure, whose cause was not read. It is listed (``eco_layout_power``).

Hand-off: ``make eco-handoff-layout`` wrote the folder of both layout ECOs
(``build/handoff_layout_eco``), and ``make eco-handoff-trial-layout`` read,
linked and timed every case at SS (top func +14.4 ps, shift +6,441.4 ps;
partition func +47.2 ps, shift +6,495.2 ps).


Own checks
----------

On the partition's layout ECO (``make eco-scan-sim-bank-layout``, ``make
eco-check-targets-bank-layout``):

- scan shift: every one of the 8 chains shifts its pattern to ``scan_out``;
- targets: utilization 54.9%, SLVT share 5.9%, clock insertion 173.5 ps and
  skew 21.4 ps at SS, 110.0 ps and 22.5 ps at FF, all passing.

On the top's layout ECO (``make eco-check-targets-top-layout``, ``make
eco-flat-timing-top-layout``, ``make eco-scan-sim-top-layout``):

- targets: aspect, channels and SLVT share (24.5%) pass; the mean clock
  insertion at SS, 402.1 ps against 381 ps, fails as on release 1.2 (listed,
  ``top_targets``);
- flat timing across both levels with the partition's layout ECO: all cases
  met (FF func hold +9.3 ps, shift +9.0 ps);
- scan shift from the pins through all 40 chains of both levels: passes.

Both levels (``make eco-bench-netlists-layout``, the bench of the E1 and E2
copy on netlists)::

   eco-bench-netlists: expected failure release-routed parity: a response whose data is another line's
   eco-bench-netlists: expected failure release-routed misses: a read that waits while an entry is free
   eco-bench-netlists: PASS layout-eco parity
   eco-bench-netlists: PASS layout-eco misses
   4 as expected, 0 failed

``make latency-netlists`` with both layout ECOs' netlists (and the E1 and E2
copy's synthesized top): hit latency 6 on the partition's synthesized and
routed netlists and the top's synthesized and routed netlists.

Coupling screen (``make coupling-screen-bank`` and ``coupling-screen-top`` on
the layout ECOs): the partition flags 10 nets (0 on setup, 10 on hold), against
13 on release 1.2 and 24 on run 27; the top flags 65 (19, 46), against 54 (8,
46) on release 1.2.

Not run or not met
------------------

- The block power target: 230.89 mW against 217.34 mW (listed).
- No release cut: the layout ECOs were signed off in the working build folder,
  not from a fresh clone by ``make signoff``, which now runs them after release
  1.3's new runs (``make eco-layout-signoff``).
- The top's layout ECO holds E1 and E2 alone; E3 and E4 stay in release 1.3's
  new runs only.
- 269 start cells of the partition changed threshold in place (all counted as
  resized). Wires beside the 13 clock trunks may lie 32 nm from them, where
  the trunks' rule asks 64 nm; no coupling figure was read for the clock.
- The partition's settings rest on five make runs and the trials above, each
  changing what the last one read; they have not been tried on another patch.

Run 27: the partition's layout ECO of E1 by the changed registers' cones
=========================================================================

Release 1.3's partition is a new run of its flow (run 26), because the layout
ECO of E1 cut at the hit nets failed sign-off's equivalence check: synthesis had
folded the ways' activity into the sector tests, so no net of the routed
partition carried the wires that the fix changes. This run builds the ECO the
other way, from the registers: every register, clock gate, macro input and
output port whose function the fix changes gets the function that the patched
RTL's synthesized netlist gives it, laid over release 1.2's routed partition.
The figures are from 2026-12-24 on this machine, with 4 threads for every
layout session.

The patch
---------

``scripts/eco_rectify.py`` reads release 1.2's routed netlist and the patched
RTL's synthesized netlist (``build/eco/l1d_bank/synth/l1d_bank.v``). Register
names match between them, and gate and net names do not. Both are simulated on
the same values at every register output, macro output and input port, 4,096
patterns, with the 128 tag macro bits that a compare reads set equal to the
word they are compared with in half the patterns. From each changed sink the
tool walks back through both netlists at once. Where a routed cell has the
synthesized cell's function, like pins swapped where that matches more inputs,
the routed cell is the template: it is rewired in place when no other load
needs its old output, and copied otherwise. Where a synthesized net has a
routed net of the same values, ABC's ``cec`` proves the two cones equal before
the routed net is read, and an input port's own net is taken last. Elsewhere the
synthesized cell is copied. The patched netlist is then checked by ``cec``
against the synthesized netlist at every sink, first all together and then by
group (a register array, a macro pin bus), and every sink of an unequal group is
walked in the next round.

The patch tool's run in ``make eco-bank-final`` (about 8 minutes, from 04:41 to
04:49 UTC with the release runs beside it; 8 min 22 s and 10 min 36 s for the
same table in two scratch runs)::

   eco_rectify: routed: 18919 cells, synthesized: 14511 cells
   eco_rectify: 128 macro bits read by a compare
   eco_rectify: 5982 sinks, 6 changed on the patterns
   eco_rectify: 372 outputs of the routed netlist drive nothing before the patch
   eco_rectify: round 1: 122 cells added, 13 pins rewired, 6 cells removed, 1948 sinks unequal by cec
   eco_rectify: round 2: 1871 cells added, 1889 pins rewired, 1639 cells removed, 0 sinks unequal by cec
   eco_rectify: patch: 1871 cells added, 1889 pins rewired, 1639 cells removed, 5099 nets touched, 5008 cec runs

The patterns found 6 changed sinks; the proof of round 1 found the patch
unequal in groups that hold 1,948 sinks, the pending, poison and valid bits of
every set, their row copies, the allocation registers and the data macros'
addresses. That is the check failing on a wrong patch, as it should. After
round 2 every sink is proved equal. The patch is large: 1,871 cells against
the partition's 18,919. Where the patched synthesis built a cone from other
cells than the frozen netlist, the walk copies the synthesized cells rather
than rewiring the frozen ones; 597 of the new cells are OA332 and AO332 cells,
among them the next-state cells of poison bits (the last cell on the worst
paths of trials B to D below).

Two further ways of shrinking the patch were tried and are in the tool behind
options that ``make`` does not pass: reading a routed net through an inverter
where it is the complement of the synthesized one (``--complements``: 115
against 122 cells in round 1), and re-driving one net of a routed cone, alone or
through one AND or OR gate (``--resubstitute``). The latter had walked 1,000 of
the 1,952 sinks of round 2 after 75 minutes and 15,226 ``cec`` runs, against
about 8 minutes for the whole patch without it, and was stopped.

The layout
----------

``eco/layout_eco.tcl`` takes the patch's table on release 1.2's routed
database. The trials below ran in scratch folders on the same table (or, for A
to E, on the table of the same walk before an input port's own net was taken
last); the sign-off figures are ``signoff run --only slack`` (and ``equiv``
where named) on each trial's final files.

=====  ===============================================  ===========================================================
Trial  Change                                            Result
=====  ===============================================  ===========================================================
A      route of the 5,630 touched nets alone             4,556 violations left after 4 rounds; 67 start cells moved
B      every signal net routed again on its global       0 violations; the 67 cells had moved in the repair's own
       route                                             legalisation, so start cells are now held FIRM through it.
                                                         equiv PASS (6 of 6), the first ECO of E1 that passes it;
                                                         setup -11.2 ps at SS, 29 endpoints; hold +8.4 ps
C      repair margin 150 ps on the placed wires          setup -12.4 ps, 10 endpoints
D      one more repair on the routed wires               setup -9.8 ps, 1 endpoint, from rst_n: the repair had
                                                         buffered the rst_n port net itself, which the patch's
                                                         cells read
E      start cells that drive a touched net may be       setup -10.5 ps, the same path
       sized in the routed repair
G      table with an input port's own net taken last     setup -0.3 ps, 1 endpoint: rst_n through a set's write
                                                         enable, an OR2x2 at fanout 29 and an INVx3 at 31 that
                                                         now drive new AO332 cells
F      as G, with the cells left without loads kept      setup -29.5 ps, 105 endpoints: the kept cells hold the
                                                         sites beside the changed logic
H, I   as G, routed repair at 80 ps, or two rounds at    setup -5.8 ps and -16.6 ps
       60 ps
J      as G, touched nets split past a fanout of 12      setup -12.2 ps, 32 endpoints
K      as G, touched nets split past a fanout of 20      setup +24.0 ps, hold +10.1 ps: adopted
=====  ===============================================  ===========================================================

H to K read the same worst path and change one bound each; J and K show that
the result moves by 36 ps between two fanout bounds, so K's margin is not a
robust one. ``eco/eco.mk`` holds K's settings.

The make run
------------

``make eco-bank-final`` in the working checkout at commit e86db8e's content
rebuilt the patch and the layout with these settings: the table equals the
scratch run's byte for byte, and the final DEF and netlist equal trial K's.
A second run of the patch tool on the committed script gave the same table
again. The layout session's own report::

   fill: removed 7252 fill and decap cells around the new cells
   moved: 0 start cells after the repair
   moved: 0 start cells after the fill
   route: 42 touched nets were removed by the repair
   route: the wires of all 16238 signal nets removed, clock nets kept
   routed repair 1: 724 cells added or sized, 1618 nets routed again
   moved: 0 start cells after routed repair 1
   route: 13577 nets rerouted, every signal net in the budget; 38 clock nets rerouted

``make eco-signoff-bank-layout`` checked the ``[frozen]`` exceptions against
the patch's report and ran the whole sign-off run of
``signoff/l1d_bank_layout_eco.toml``. It passed 29 checks, left the setup
goal open, and failed only its record check, since ``runs/signoff.csv`` had no
row for the new configuration yet; the same run with ``--record`` is
``runs/l1d_bank_layout_eco_signoff_verdict.txt``::

   SIGNOFF OPEN l1d_bank_layout_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

``make eco-bank-except-check`` compares the configuration's ``[frozen]``
exceptions with the patch's report. On a copy of the configuration with one of
the 1,639 names taken out it failed (exit 1)::

   eco_frozen_except: FAIL /tmp/bad.toml does not list the 1639 removed cells of /var/cache/l1d-scratch/s28/rect3/report.json

The open item is the ECO's setup goal, listed in ``signoff/pending``; every
other check passes, ``[frozen]`` with 7 of 7 items (placement allowing the
1,639 removed cells and nothing else) and ``faults`` with the patch that takes
E1 out of ``eco/e1_tag_parity.patch``. The ECO is therefore not signed off.
``runs/signoff.csv`` holds the run's 17 recorded figures.

``runs/l1d_bank_layout_eco.png`` is the routed ECO partition, drawn by
``flow/l1d_bank/picture.tcl`` (as ``make picture-bank-routed`` draws it) from
the ECO's DEF and reduced to 256 colours.

==================================  ==================  ==================  ==================
Figure                              Release 1.2         Release 1.3 (r13,   Layout ECO
                                    partition           new run)            (run 27)
==================================  ==================  ==================  ==================
Setup at SS (sign-off)              +46.0 ps            +42.2 ps            +24.0 ps
Hold at FF (sign-off)               +10.0 ps            +4.3 ps             +10.1 ps
Equivalence with the patched RTL    (fails: no E1)      pass                pass
Cells added, removed, resized,      ..                  (new run)           2,597, 1,639, 0, 0
moved ([frozen])
Nets rerouted ([frozen])            ..                  (new run)           14,634
Placed cells (sign-off)             ..                  ..                  19,865
Wire length                         169,536 um          168,480 um          201,360 um
Power at the workload (estimate)    43.21 mW            44.06 mW            44.32 mW
Static drop                         0.29%               0.29%               0.29%
Mutants (all, control)              30 of 30, 20 of 20  30 of 30, 20 of 20  100%, 100%
Coupling screen, flagged nets       13 (0 setup,        40 (0, 40)          24 (1, 23)
                                    13 hold)
==================================  ==================  ==================  ==================

The coupling screen ran in this session on all three partitions
(``make coupling-screen-bank`` with ``COUPLING_BANK`` naming each), and on
release 1.2's and release 1.3's tops (54 and 4 flagged nets).

Own checks on the layout ECO's netlist:

- ``make eco-scan-sim-bank-layout``: every one of the 8 chains shifts its
  pattern to ``scan_out``.
- ``make latency-netlists`` with ``LATENCY_CASES=bank-routed`` and the ECO's
  netlist: hit latency 6.
- ``make eco-bench-netlists`` with ``ECO_BENCH_NETLIST_RUNS=parity``, release
  1.3's routed top and the ECO's partition netlist: the run fails on release
  1.2's routed netlists with "a response whose data is another line's" and
  passes on the ECO's.

A top on the ECO's views
------------------------

At the end of the session, ``make eco-top`` ran in a scratch build folder with
the ECO's views (written by the views rule of ``eco/eco.mk`` with
``ECO_BANK_RESULTS`` and ``ECO_BANK_VIEWS`` naming the ECO and a folder of
their own) and release 1.3's synthesized top, from 06:20 to 06:47 UTC. Its
detailed route stopped with 348 violations after 23 rounds ("Design has
unrouted nets"), most of them shorts and spacing on M2 and M4, where release
1.3's top on the new run's views routes clean. Nothing after the route ran,
and the cause was not read; the ECO's views have the same outline and pins,
and M6 obstructions that follow its rerouted wires.

Not run or not met
------------------

- The ECO's own setup target: +24.0 ps against +44.0 ps, listed in
  ``signoff/pending`` (``l1d_bank_layout_eco:goals:setup_slack_ns``). The new
  cells sit on the tag compare's path to the pending and poison bits, placed
  in the free sites beside cells that keep their places.
- The one top run on the ECO's views did not close its detailed route (348
  violations, above), so release 1.3 keeps its new partition run. The ECO's
  abstract and its M6 have not been compared with release 1.2's, and its flat
  timing with a top was not run.
- The patch is large, 1,871 cells, and the walk rewires a frozen cell only
  where its function matches a synthesized one; a patch that re-drives a few
  nets of each set's next state would be far smaller, and the resubstitution
  that looks for such nets did not finish.
- The layout settings rest on eleven trials of the patch, and the fanout bound
  alone moves the result by 36 ps.
- Beside the sign-off run, the partition's own targets ran on the ECO
  (``make check-targets-bank`` with its results and reports, now ``make
  eco-check-targets-bank-layout``): utilization 55.2%, SLVT share 11.6%, clock
  insertion 172.1 ps and skew 20.3 ps at SS over the unchanged tree, all
  passing; release 1.3's new run misses its skew target (31.1 ps).

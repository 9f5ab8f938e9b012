Top target checks on bad inputs
===============================

``scripts/check_targets_top.tcl`` (``make check-targets-top``) reads the top's
final DEF with the partition LEF and checks the targets that sign-off does not
measure: the strip's aspect, the channels between the partitions, the SLVT
share, the clock insertion delay, skew and balance, and the static drop of
each supply. The final DEF and the final clock and IR reports of the top do
not exist yet, so the script was run on the placed DEF
(``build/l1d/results/asap7/l1d/base/3_place.def``, read in place) with a clock
report and an IR report written by hand in the formats of
``scripts/clock_report_top.tcl`` and ``flow/l1d/ir.tcl``. Every input and log
is in ``build/scan_top_dev/targets``. Each run took about 3 s, with the
environment of the make rule:

::

   CHECK_DEF=... CLOCK_REPORT=... IR_REPORT=... BANK_LEF=build/l1d/abstract/l1d_bank.lef \
   PLATFORM_DIR=build/kit/asap7 openroad -exit -no_init -threads 4 scripts/check_targets_top.tcl

Passing inputs
--------------

The hand-written clock report gives 30 ps of skew at SS and 20 ps at FF, and
the IR report at most 1.6% on either supply. The placed DEF passes the three
layout checks:

::

   targets: pass aspect: 795.312 x 150.000 um, 5.30:1 (5:1 to 6:1)
   targets: pass channels: 7.968, 8.016, 8.016 um between neighbors (at most 12 um, no overlap)
   targets: pass SLVT share: 9271 of 48968 cells, 18.9% (at most 25%)
   targets: pass clock slow: insertion delay 350.0 ps, skew 30.0 ps over 10443 registers, fill buffer +2.0 to +5.0 ps, partitions +0.0, +2.0, -2.0, +1.0 ps
   targets: pass clock fast: insertion delay 220.0 ps, skew 20.0 ps over 10443 registers, fill buffer +1.0 to +4.0 ps, partitions +0.0, +1.0, -1.0, +0.5 ps
   targets: pass IR drop: VDD 1.60%, VSS 1.50% (at most 2.4%)
   targets: all checks passed

Bad inputs
----------

Each run changed one input from the passing set. All of them exited with
status 1, and the other checks of each run passed as above.

================================================  =====================================================================================
Bad input                                         Verdict line
================================================  =====================================================================================
SS skew 52.0 ps in the clock report               ``targets: FAIL clock slow: skew 52.0 ps``
VSS drop of the cells 2.60% in the IR report      ``targets: FAIL IR drop: VDD 1.60%, VSS 2.60% (at most 2.4%)``
No clock report                                   ``targets: FAIL clock slow: no line for corner slow in the clock report``
                                                  ``targets: FAIL clock fast: no line for corner fast in the clock report``
No IR report                                      ``targets: FAIL IR drop: drop lines for none, not one for each of VDD and VSS in each of three groups``
DEF copy with ``u_bank3`` moved 11.984 um east    ``targets: FAIL channels: 7.968, 8.016, 20.000 um between neighbors (at most 12 um, no overlap)``
================================================  =====================================================================================

Fix of the script
-----------------

Two bad inputs passed the script as it stood, since it counted lines rather
than naming them. A clock report with the ``u_bank3`` line at SS replaced by
a second ``u_bank0`` line still held four partition lines, and an IR report
whose three VSS lines were relabelled VDD still held six drop lines, so the
missing supply was read as 0.00%. The clock check now requires exactly one
line for each of ``u_bank0`` to ``u_bank3`` in each corner, and the IR check
exactly one line for each supply and group.

==================  ==============================================================  ======================================================================================================================================
Input               Before                                                          After
==================  ==============================================================  ======================================================================================================================================
Duplicate u_bank0   ``targets: pass clock slow: ... partitions +0.0, +2.0, -2.0,``  ``targets: FAIL clock slow: partition lines for u_bank0, u_bank0, u_bank1, u_bank2, not u_bank0 to u_bank3``
                    ``+0.0 ps``
No VSS lines        ``targets: pass IR drop: VDD 1.60%, VSS 0.00% (at most 2.4%)``  ``targets: FAIL IR drop: drop lines for VDD cells, VDD cells, VDD fill_buffer, VDD fill_buffer, VDD partitions, VDD partitions, not one``
                                                                                    ``for each of VDD and VSS in each of three groups``
==================  ==============================================================  ======================================================================================================================================

The tables give the lines printed after the fix. Before it, the passing
inputs and the bad inputs of the first table gave the same verdicts, with
``the IR report has 0 drop lines, not 6 (VDD and VSS, three groups each)`` as
the reason for the missing IR report.

Clock report of the flow
------------------------

The clock report of the clock tree stage now in progress
(``4_clock.rpt``) was read in place of the hand-written one. It parses, and
its SS mean insertion delay is over the target of 40% of the period:

::

   targets: FAIL clock slow: insertion delay 571.9 ps
   targets: pass clock fast: insertion delay 352.9 ps, skew 24.0 ps over 10443 registers, fill buffer +5.4 to +11.0 ps, partitions +3.2, +3.3, +3.4, -1.3 ps

Not tried on a bad input: the aspect, the SLVT share, a fill buffer clock pin
or a partition offset beyond 47.6 ps, and an overlap of two partitions.

Release 1.1: clean make signoff and release runs of commit b8ce73f
==================================================================

Every step below ran in one fresh clone of commit b8ce73f with an empty build
folder, on 2026-12-22 from 11:27 to 12:55 UTC. ``git status`` in the clone
was empty before the first step and after the last, and ``HEAD`` stayed at
b8ce73f throughout. CI ran on another fresh clone of b8ce73f during the first
ten minutes (15 steps passed, 0 failed, in 607 s).

==============================================  ==========  ==============================================
Step                                            Ended       Result
==============================================  ==========  ==============================================
``make signoff SIGNOFF_JOBS=12``                12:14:56    exit 0 after 2,874 s (summary below)
  partition synthesis to GDS and views          11:28       stage checksums equal to the recorded ones
  partition scan shift and targets              11:29       pass
  partition whole sign-off run (about 330 s)    11:34       SIGNOFF PASS, 29 passed
  top synthesis to GDS (run 19's flow)          11:39       stage checksums equal to the recorded ones
  top targets                                   11:39       listed miss: insertion 485.1 ps (381 ps)
  top flat timing, both levels                  11:40       every case met
  top scan shift, 40 chains                     11:42       pass
  top whole sign-off run (about 1,920 s)        12:14       SIGNOFF PASS, 30 passed
``make stage-checksums``                        12:14:59    equal to the recorded sums but the GDS dates
``signoff run ... l1d_bank.toml --release``     12:20:51    SIGNOFF PASS, 29 passed (352 s, 8 jobs)
``make latency-netlists``                       12:22:37    5 passed, hit latency 6 in each (458 s)
``make handoff``                                12:22:50    21 files and the manifest
``make handoff-trial``                          12:22:58    every level and mode read and timed at SS
``signoff run ... l1d.toml --release``          12:55:06    SIGNOFF PASS, 30 passed (1,949 s, 12 jobs)
==============================================  ==========  ==============================================

The partition's release run ran beside ``make latency-netlists``, and the
top's beside ``make handoff`` and ``make handoff-trial``; none of these writes
a file that a sign-off run reads. The verdicts are in
``runs/l1d_bank_signoff_verdict.txt``, ``runs/l1d_signoff_verdict.txt``,
``runs/l1d_bank_release_verdict.txt`` and ``runs/l1d_release_verdict.txt``.

The end of make signoff
-----------------------

``make signoff`` printed this summary of the project's own checks and exited
with status 0, since the one failure is the miss listed in ``signoff/pending``
as ``top_targets``::

   == own checks (build/checks)
   scan-sim-bank          pass  scan: PASS every chain shifts its pattern to scan_out
   check-targets-bank     pass  targets: all checks passed
   signoff-l1d_bank       pass  SIGNOFF PASS l1d_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check-targets-top      MISS  targets: FAIL clock slow: insertion delay 485.1 ps (listed: signoff/pending top_targets)
   flat-timing-top        pass  flat: all cases met
   scan-sim-top           pass  scan: PASS every one of the 40 chains shifts its pattern to scan_out
   signoff-l1d            pass  SIGNOFF PASS l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                          note  signoff/pending row top_cells is judged by no check of this run
                          note  signoff/pending row top_route_overflow is judged by no check of this run
   own checks: 6 passed, 1 with listed misses only, 0 failed

The log also holds ``make[1]: *** [flow/l1d/flow.mk:255: signoff-top] Error 1``
and ``signoff: signoff-top failed, see the summary``: the top's target takes
the failure of its target check, and the summary above judges it.

Figures of the runs
-------------------

====================================  ==============================  ==============================
Figure                                Partition (make signoff; the    Top (make signoff; the release
                                      release run gives the same)     run gives the same)
====================================  ==============================  ==============================
setup at SS                           +30.6 ps                        +4.8 ps
hold at FF                            +7.9 ps                         +10.7 ps
timed endpoints                       21,542                          52,660
power at the workload                 43.36 mW                        218.55 mW
cells at synthesis                    14,561                          32,253
wire length                           168,530 um                      1,605,100 um
mutants (all, control)                30 of 30, 20 of 20              29 of 30, 17 of 20
record check                          18 of 18                        18 of 18
====================================  ==============================  ==============================

Both mutant lines of the partition set one mutant aside by the command's rule
and draw another (16 and 97: "Each changes only a RAM's idle pins, unused
reads or order of words, or scan mode"). The top's four survivors (20, 94, 100
and 108) are those of ``runs/mutant_survivors.rst``.

How the release run treats the project's own rows
-------------------------------------------------

``signoff/pending`` holds three rows with the project's own keys
(``top_targets``, ``top_route_overflow``, ``top_cells``), and no row with a key
of the command. The command's help (overview, section Open items) says that
rows with other keys are the project's own. The top's release run printed
nothing about them, judged only its own checks, and gave SIGNOFF PASS. The
three misses stay open: ``make signoff`` prints the first as a listed miss, and
the README and its release notes state all three with their figures.

Pictures
--------

``make top-images-routed`` and ``make picture-bank-routed`` ran in the clone
after the runs. The top's picture, scaled to 1,200 pixels and reduced to 256
colours, equals ``runs/l1d_routed.png`` pixel for pixel; the partition's,
reduced the same way, replaces ``runs/l1d_bank_routed.png``.

Release 1.2: clean make signoff and release runs of commit ae85e1a
==================================================================

Every step below ran in one fresh clone of commit ae85e1a with an empty build
folder, from 21:09 UTC on 2026-12-22 to 01:14 UTC on 2026-12-23. ``git status``
in the clone was empty before the first step, at 23:40 and after the last,
and ``HEAD`` stayed at ae85e1a. The top's release run was started first at
22:56 and ended with the session at 23:42, after 22 checks; it was started
again at 23:59 on the same build, whose stage checksums (``make
stage-checksums``, recomputed before and after) had not changed, and passed.
CI ran on another fresh clone of ae85e1a beside the first half hour (16 steps
passed, 0 failed, in 954 s).

==============================================  ==========  ==============================================
Step                                            Ended       Result
==============================================  ==========  ==============================================
``make signoff SIGNOFF_JOBS=12``                22:55:48    summary below: 6 passed, 1 listed miss, 0 failed
  partition synthesis to GDS and views          21:14       layout equal to run 21's partition
  partition scan shift and targets              21:14       pass
  partition whole sign-off run                  21:24       SIGNOFF PASS, 29 passed
  top synthesis to GDS                          21:36       DEF and netlist equal to run 21's
  top targets                                   21:36       listed miss: insertion 402.1 ps (381 ps)
  top flat timing, both levels                  21:37       every case met
  top scan shift, 40 chains                     21:43       pass
  top whole sign-off run (about 4,290 s)        22:55       SIGNOFF PASS, 30 passed
``make stage-checksums``                        22:56:05    new sums, recorded
``make latency-netlists``                       23:15:00    5 passed, hit latency 6 in each (1,135 s)
``make handoff``                                23:15:46    every file and the manifest
``make handoff-trial``                          23:16:15    every level and mode read and timed at SS
``signoff run ... l1d_bank.toml --release``     23:33:11    SIGNOFF PASS, 29 passed (-j 3, 2,220 s)
``signoff run ... l1d.toml --release``          23:42       ended by the end of the session after 22 checks
``signoff run ... l1d.toml --release``, again   01:13:48    SIGNOFF PASS, 30 passed (-j 12, 4,456 s)
==============================================  ==========  ==============================================


The driver of these steps was restarted once while ``make signoff`` ran, so
that the top's release run would start first once it ended; ``make signoff``
itself went on untouched, and its exit status was not captured. Its log ends
with the summary below, which fails only on an unlisted failure. The
partition's release run ran beside the top's on 3 jobs, with
``make latency-netlists``, ``make handoff`` and ``make handoff-trial``; none of
these writes a file that a sign-off run reads. The top's second release run
ran alone in the clone; layout trials of the next changes ran beside it in
other build folders, and none of them reads or writes the clone. Its verdict is
``runs/l1d_release_verdict.txt``, and its figures equal those of the top's
``make signoff`` run (setup +6.9 ps, hold +3.8 ps, 217.34 mW, record 18 of 18).

The end of make signoff
-----------------------

::

   == own checks (build/checks)
   scan-sim-bank          pass  scan: PASS every chain shifts its pattern to scan_out
   check-targets-bank     pass  targets: all checks passed
   signoff-l1d_bank       pass  SIGNOFF PASS l1d_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check-targets-top      MISS  targets: FAIL clock slow: insertion delay 402.1 ps (listed: signoff/pending top_targets)
   flat-timing-top        pass  flat: all cases met
   scan-sim-top           pass  scan: PASS every one of the 40 chains shifts its pattern to scan_out
   signoff-l1d            pass  SIGNOFF PASS l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                          note  signoff/pending row top_cells is judged by no check of this run
                          note  signoff/pending row top_route_overflow is judged by no check of this run
   own checks: 6 passed, 1 with listed misses only, 0 failed

The partition's layout, netlist and figures equal those of its rebuild for
run 21, and the top's DEF and netlist equal run 21's byte for byte, so the
figures of ``runs/top_21_hold_and_clock.rst`` are this release's.
``runs/stage_checksums.txt`` now holds this run's sums.

Figures of the runs
-------------------

====================================  ==============================  ==============================
Figure                                Partition (make signoff)        Top (make signoff)
====================================  ==============================  ==============================
setup at SS                           +46.0 ps                        +6.9 ps
hold at FF                            +10.0 ps                        +3.8 ps
timed endpoints                       21,542                          52,660
power at the workload                 43.21 mW                        217.34 mW
static drop                           0.29%                           1.73%
cells at synthesis                    14,561                          32,253
wire length                           169,536 um                      1,632,050 um
mutants (all, control)                30 of 30, 20 of 20              29 of 30, 17 of 20
record check                          18 of 18                        18 of 18
====================================  ==============================  ==============================

The top's sign-off run took about 4,290 s, against 1,920 s for release 1.1:
its drc took 3,547 s, and two audit sessions of its timing check (SS, func
and shift) ran for about an hour on one thread each. The top's four mutant survivors (20,
94, 100 and 108) are those of ``runs/mutant_survivors.rst``; the partition
sets 16 and 97 aside by the command's rule, as before.

Pictures
--------

``make top-images-routed`` in the clone drew the same picture, byte for byte,
as the build of run 21; ``runs/l1d_routed.png`` is it, scaled to 1,200 pixels
and reduced to 256 colours. ``runs/l1d_bank_routed.png`` was drawn by ``make
picture-bank-routed`` from the build of run 21, whose partition DEF the clone
rebuilt.

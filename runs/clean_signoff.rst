Clean make signoff of commit c675bff
====================================

``make signoff SIGNOFF_JOBS=12`` ran in a fresh clone of commit c675bff with
an empty build folder, on 2026-12-22 from 03:43 to 05:41 UTC (7,086 s), while
CI ran on another clone for its first 17 minutes. Both levels were rebuilt
from synthesis, each level's own scripts ran, and each level's whole sign-off
run came last.

==============================================  ==========  ====================================
Step                                            Ended       Result
==============================================  ==========  ====================================
partition synthesis to GDS and views            03:48       layout equal to commit 8794cbd's
partition scan shift and targets                03:48       pass
partition whole sign-off run (710 s)            03:59       SIGNOFF PASS, 29 passed
top synthesis to GDS (run 19's flow)            04:11       layout equal to run 19's
top targets                                     04:12       fail: insertion 485.1 ps (381 ps)
top flat timing, both levels                    04:15       every case met
top scan shift, 40 chains                       04:17       pass
top whole sign-off run (4,990 s)                05:41       SIGNOFF PASS, 30 passed
==============================================  ==========  ====================================

``make signoff`` exited with a failure because the top's target check failed
on the clock insertion, the own target that three attempts did not reach
(runs/top_18_clock_attempts.rst). Every stage database, DEF and netlist of
both levels has the checksum of the working builds (runs/stage_checksums.txt);
the GDS files differ only by their stream dates.

The top's record check compares the run's figures with runs/signoff.csv. The
top's timed endpoint count there was still run 14's (51,596), 2.1% below run
19's 52,660, which sign-off's constrained group read on run 19 and wrote to
runs/signoff.csv during this run (commit fcebb3d). The clone was
fast-forwarded to fcebb3d before the top's run reached its record check; that
commit changes only that count and two documents, none of them an input of the
layout or of the checks. The record check then passed 18 of 18.

From the same clone, after the run, ``make handoff`` wrote the package and
``make handoff-trial`` read it back and timed every level and mode at SS:

=========  =======  ===========  ==========
Level      Mode     setup ps     setup TNS
=========  =======  ===========  ==========
l1d        func     16.0         0.0
l1d        shift    6455.4       0.0
l1d_bank   func     26.9         0.0
l1d_bank   shift    6474.9       0.0
=========  =======  ===========  ==========

Not run: ``signoff run --release`` on either level, so release 1.1 is not cut;
the hit latency on run 19's netlists (``make latency-netlists``).

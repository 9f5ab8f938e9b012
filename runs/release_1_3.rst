Release 1.3: clean make signoff and release runs of commit c67ccaf
==================================================================

Every step below ran in one fresh clone of commit c67ccaf with an empty build
folder on 2026-12-24, from 02:15 UTC. ``git status`` in the clone was empty
before the first step and after the last, and ``HEAD`` stayed at c67ccaf.
Commit c67ccaf changes only the README after 4afaaf7, the commit that run 26
cut as release 1.3. The layout work of run 27 ran beside these steps in the
working checkout and its own build folder, and none of it reads or writes the
clone.

==================================================  ==========  ==============================================
Step                                                Ended       Result
==================================================  ==========  ==============================================
``make signoff SIGNOFF_JOBS=8``                     04:23:11    exit 0; 13 own checks passed, 2 listed misses,
                                                                0 failed (below)
  release 1.2's partition, whole sign-off run       02:25       SIGNOFF PASS, 28 passed
  release 1.2's top, whole sign-off run             03:13       SIGNOFF PASS, 29 passed
  release 1.3's partition, whole sign-off run       03:24       SIGNOFF PASS, 29 passed
  release 1.3's top, whole sign-off run             04:23       SIGNOFF PASS, 30 passed
``make stage-checksums``                            04:30:39    exit 0 (release 1.2's levels)
``signoff run ... l1d_bank_eco.toml --release``     04:41:28    SIGNOFF PASS, 30 passed (-j 8)
``signoff run ... l1d_eco.toml --release``          05:30:49    SIGNOFF PASS, 31 passed (-j 8)
``make latency-netlists`` with release 1.3's        04:55:19    5 passed, hit latency 6 in each (723 s)
netlists named on the command line
``make handoff`` with release 1.3's files           04:55:37    every file and the manifest
named on the command line
``make handoff-trial`` on that folder               04:55:48    every level and mode read and timed at SS
==================================================  ==========  ==============================================

``make signoff`` ran each level's sign-off without the lock check, which found
no lock beside the clone's folder (not applicable in its verdicts). For the
release runs, a link to the lock was put beside the clone, outside it, and the
lock check passed (``runs/l1d_bank_eco_release_verdict.txt``,
``runs/l1d_eco_release_verdict.txt``).

The end of make signoff
-----------------------

::

   == own checks (build/checks)
   scan-sim-bank          pass  scan: PASS every chain shifts its pattern to scan_out
   check-targets-bank     pass  targets: all checks passed
   signoff-l1d_bank       pass  SIGNOFF PASS l1d_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check-targets-top      MISS  targets: FAIL clock slow: insertion delay 402.1 ps (listed: signoff/pending top_targets)
   flat-timing-top        pass  flat: all cases met
   scan-sim-top           pass  scan: PASS every one of the 40 chains shifts its pattern to scan_out
   signoff-l1d            pass  SIGNOFF PASS l1d: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   eco-scan-sim-bank      pass  scan: PASS every chain shifts its pattern to scan_out
   eco-check-targets-bank MISS  targets: FAIL clock slow: skew 31.1 ps (listed: signoff/pending eco_bank_clock)
   signoff-l1d_bank_eco   pass  SIGNOFF PASS l1d_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco-check-fill-gates-routed pass  check_fill_gates: PASS every one of the 8 fill buffer clock pins is behind a clock gate
   eco-check-targets-top  pass  targets: all checks passed
   eco-flat-timing-top    pass  flat: all cases met
   eco-scan-sim-top       pass  scan: PASS every one of the 40 chains shifts its pattern to scan_out
   signoff-l1d_eco        pass  SIGNOFF PASS l1d_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
                          note  signoff/pending row eco_bank_layout is judged by no check of this run
                          note  signoff/pending row top_cells is judged by no check of this run
                          note  signoff/pending row top_route_overflow is judged by no check of this run
   own checks: 13 passed, 2 with listed misses only, 0 failed

The same layouts
----------------

Release 1.2's stage databases, DEFs, netlists and parasitics in the clone have
the sums that ``runs/stage_checksums.txt`` recorded for release 1.2; only the
two GDS files differ, by the date they were streamed. Release 1.3's partition
(``r13``) and top have the DEF and netlist, byte for byte, of run 26's working
build, so the figures of ``runs/eco_26_release_1_3.rst`` are this clean run's.
``runs/stage_checksums.txt`` now holds the clone's sums of all four layouts,
written by ``scripts/stage_checksums.sh`` of commit e86db8e, which adds
release 1.3's layouts to it, from the clone's build after the last step.

Figures of the release runs
---------------------------

====================================  ==============================  ==============================
Figure                                Partition (release run)         Top (release run)
====================================  ==============================  ==============================
setup at SS                           +42.2 ps                        +6.7 ps
hold at FF                            +4.3 ps                         +4.4 ps
timed endpoints                       21,542                          52,684
power at the workload (estimate)      44.06 mW                        211.08 mW
static drop                           0.29%                           1.76%
cells at synthesis                    14,499                          32,048
record check                          19 of 19                        19 of 19
====================================  ==============================  ==============================

These equal run 26's figures. The top's mutant survivors are 20, 94, 100, 108
and 109, as in run 26.

Hand-off trial
--------------

::

   level     mode     setup ps    setup TNS
   l1d       func         20.6          0.0
   l1d       shift      6447.7          0.0
   l1d_bank  func         38.7          0.0
   l1d_bank  shift      6486.7          0.0
   trial: every case read, linked and timed at SS

Not run or not met
------------------

- In commit c67ccaf, ``make handoff``, ``make handoff-trial`` and ``make
  latency-netlists`` take release 1.2's files unless release 1.3's are named on
  the command line, as here (``HANDOFF``, ``BANK_VIEWS``, ``BANK_RESULTS``,
  ``TOP_RESULTS``, ``TOP_BANK_DIR``, and the ``LATENCY_*`` netlists). Commit
  e86db8e adds ``make eco-handoff``, ``make eco-handoff-trial`` and ``make
  eco-latency-netlists``, which name them; ``make eco-handoff`` and its trial
  ran in the working build on the same layouts and wrote the same LEF, Liberty
  and netlists as the clone's hand-off (GDS aside), with the same trial slacks.
  The clone did not run them.
- The ``rtl`` case of ``make latency-netlists`` is release 1.2's frozen RTL;
  the patched RTL's hit latency is the bench's figure in the release runs (6).
- Release 1.3's configurations have no ``[[fault]]`` and no ``[[goal]]`` for
  the ECO's own targets; its partition misses the ECO's setup and hold targets
  (+42.2 ps against +44.0 ps, +4.3 ps against +8.0 ps), which these
  configurations do not hold, since release 1.3's partition is a new run and
  not the ECO.
- The coupling screen was not run on release 1.3's layouts.

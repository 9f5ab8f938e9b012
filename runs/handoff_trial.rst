Hand-off package trial
======================

The hand-off package is one folder, ``$(HANDOFF)`` (``build/handoff`` by
default), that ``make handoff`` fills from the final layouts of both levels.
``make handoff-trial`` then reads that folder as a new user would, with the
cells of the kit copy that ``scripts/kit_setup.sh`` makes, and times both
levels from it.

Package
-------

``make handoff`` writes these files, and ``scripts/handoff_manifest.py`` lists
them in ``MANIFEST.csv``. The manifest fails, and so does the target, if a
file is missing, empty or not in this list, if a copy differs from its
source, or if the partition's LEF, netlist, Liberty or GDS is not the view
that the top was built on (``build/l1d/abstract``, the GDS compared with its
record dates cleared).

=================================  ==========  ==============  ==============================================
File                               Level       Corner or mode  Source
=================================  ==========  ==============  ==============================================
``l1d_bank.lef``                   l1d_bank                    ``build/l1d_bank/abstract/l1d_bank.lef``
``l1d_bank_SS.lib`` (TT, FF)       l1d_bank    SS, TT, FF      ``build/l1d_bank/abstract/l1d_bank_SS.lib``
``l1d_bank.v``                     l1d_bank                    ``build/l1d_bank/abstract/l1d_bank.v``
``l1d_bank_SS.spef`` (TT, FF)      l1d_bank    SS, TT, FF      ``build/l1d_bank/abstract/l1d_bank_SS.spef``
``l1d_bank.gds``                   l1d_bank                    partition's ``6_final.gds``
``l1d.gds``                        l1d                         top's ``6_final.gds``, merged
``l1d.v``, ``l1d.spef``            l1d                         top's ``6_final.v`` and ``6_final.spef``
``l1d_bank.func.sdc`` (shift)      l1d_bank    func, shift     written on ``l1d_bank_SS.spef``
``l1d.func.sdc`` (shift)           l1d         func, shift     written on the top's ``6_final.spef``
``*.log`` of the four SDC          both        func, shift     as the SDC
``kit_setup.sh``                   kit                         ``scripts/kit_setup.sh``
``MANIFEST.csv``                                               ``scripts/handoff_manifest.py``
=================================  ==========  ==============  ==============================================

Each manifest row gives the file, level, corner or mode, size, sha256, the
commit of the checkout (``git rev-parse --short HEAD``, with ``-dirty`` if
``git status`` shows any change), the source path and its date, and the date
of the level's final database. You can check a folder against its manifest
with ``python3 scripts/handoff_manifest.py check FOLDER``.

What was run
------------

``make handoff`` was not run, since both layouts are being rebuilt. The trial
ran on a copy of the earlier hand-off folder in
``build/handoff_trial/package``. That folder held no kit script and no
manifest, so ``scripts/kit_setup.sh`` was copied in and the manifest was
written by hand with the arguments of the new recipe (``make -n`` of the
recipe with its prerequisites held back printed the same command)::

   python3 scripts/handoff_manifest.py write build/handoff_trial/package \
       --bank-views build/l1d_bank/abstract --bank-results build/l1d_bank/results/asap7/l1d_bank/base \
       --top-results build/l1d/results/asap7/l1d/base --top-views build/l1d/abstract --kit-setup scripts/kit_setup.sh
   make handoff-trial HANDOFF=build/handoff_trial/package HANDOFF_TRIAL_LOGS=build/handoff_trial/logs

The SDC logs of the earlier folder name no commit, only the layout files that
they read, so the layouts are dated by their final databases. The
partition's dates from 13:54:09, between 8794cbd (13:50:54) and the next
commit (14:00:16), and the top's from 15:34:26, after c7bf645 (15:18:58) and
before 5de20c8 (16:53:00). ``runs/l1d_bank_signoff_verdict.txt`` and
``runs/top_08_first_signoff.rst`` name the same two commits. The four SDC
were written at 16:53 and 16:54 UTC, the minute of 430b2aa, which moved
their writing into the place-and-route tool's timer.

Every copied file still equals its source in the layout builds, and the
partition's views equal the top's copies. The manifest printed::

   manifest: l1d_bank.lef         l1d_bank  -           632887 65dd0d9910a9  build/l1d_bank/abstract/l1d_bank.lef (2026-12-21 16:53:45 UTC)
   manifest: l1d.spef             l1d       -        240532883 9b71b032ac1b  build/l1d/results/asap7/l1d/base/6_final.spef (2026-12-21 15:34:40 UTC)
   manifest: the partition's LEF, netlist, GDS and Liberty are those the top was built on (build/l1d/abstract)
   manifest: wrote build/handoff_trial/package/MANIFEST.csv, 21 files at commit 5bbb90c-dirty

Trial
-----

``scripts/handoff_trial.tcl`` runs four cases, each in a fresh session of the
place-and-route tool's timer. Each case reads the kit's technology LEF, the
cell LEF and Liberty at SS of the three thresholds, the level's macros, and
from the folder only these files:

==========  =====  ==================================================================================
Level       Mode   Files from the folder
==========  =====  ==================================================================================
l1d         func   ``l1d_bank.lef``, ``l1d_bank_SS.lib`` (as a cell), ``l1d.v``, ``l1d.spef``, ``l1d.func.sdc``
l1d         shift  the same, with ``l1d.shift.sdc``
l1d_bank    func   ``l1d_bank.v``, ``l1d_bank_SS.spef``, ``l1d_bank.func.sdc``
l1d_bank    shift  the same, with ``l1d_bank.shift.sdc``
==========  =====  ==================================================================================

A case fails on a missing or empty file, a read error, an instance with no
LEF master or no timing view, fewer or more than four partitions in the top,
an SDC with no clock, or any warning in its log. Slack is printed and not
judged. The target checks the folder against ``MANIFEST.csv`` first. The
whole trial took 38 s::

   manifest: 21 files of build/handoff_trial/package/MANIFEST.csv match, commit 5bbb90c-dirty
   trial: l1d func at SS from /var/cache/l1d-build/handoff_trial/package, log in /var/cache/l1d-build/handoff_trial/logs/trial_l1d_func.log
     trial: reading l1d.v, l1d.spef, l1d.func.sdc, l1d_bank.lef, l1d_bank_SS.lib
     trial: l1d linked, 98340 instances
     trial: RESULT l1d func setup -208.2 tns -52398.7
   ...
   level     mode     setup ps    setup TNS
   l1d       func       -208.2     -52398.7
   l1d       shift      6312.2          0.0
   l1d_bank  func         26.9          0.0
   l1d_bank  shift      6474.9          0.0
   trial: every case read, linked and timed at SS

The figures agree with the layouts' own reports at SS:

==============  =============  ==================================================  ============================
Case            Trial, ps      Layout's final report                               Sign-off by partition views
==============  =============  ==================================================  ============================
l1d func        -208.2         -208.2 (TNS -47,184.9), same path                   -170.6
l1d shift       +6,312.2                                                           +6,313.8
l1d_bank func   +26.9          +28.7                                               +30.6
l1d_bank shift  +6,474.9
==============  =============  ==================================================  ============================

The worst top path is the one of the top's record, ``u_bank3/mem_vtag[22]``
to ``u_l2_if.g_bank[3].u_fifo.g_entry[3].value[38]$_DFF_P_/D``. The top's
TNS in the trial is 5.2 ns worse than in the layout's final report, and the
partition's setup 1.8 ps lower. The causes were not examined.

``report_parasitic_annotation`` finds 10 unannotated drivers in the top and
30 in the partition. They drive nets with no load: adder outputs (``CON``),
and in the top the two ``rsp_port`` outputs of each partition. They are
printed and not failed.

Bad inputs
----------

Each bad folder holds links to the good copy's files, with one file taken
out or changed. Every run exited with status 1, and the untouched cases
timed as above.

=================================================  ==============================  ==============================================================================================
Bad input                                          Run                             Verdict
=================================================  ==============================  ==============================================================================================
``l1d.spef`` removed                               ``make handoff-trial``          ``manifest: missing or empty build/handoff_trial/bad_missing/l1d.spef``, make stops
``l1d.spef`` removed                               trial script alone              ``l1d func FAIL: missing or empty .../bad_missing/l1d.spef``, and the same for shift
``l1d_bank.v`` with one cell renamed               trial script alone              ``l1d_bank func FAIL: instance hold2649 LEF master BUFx2_ASAP7_75t_Q not found.``
``l1d_bank.v`` with a ``DECAPx1`` instance added   trial script alone              ``l1d_bank func FAIL: 1 instance(s) of DECAPx1_ASAP7_75t_R have no timing view, first trial_decap``
``l1d_bank.func.sdc`` with a load on a new port    trial script alone              ``l1d_bank func 26.9 0.0 FAIL: 1 warning(s)`` (the port is not found)
=================================================  ==============================  ==============================================================================================

The ``make`` run stops at the manifest check, so the other runs called the
trial script directly, with the environment of the target, to reach its own
checks. The changed files would have failed the manifest check too.

Kit script
----------

``kit_setup.sh`` from the package, run with an absolute target
(``FLOW_HOME=/opt/orfs/flow bash build/handoff_trial/package/kit_setup.sh
/work/main/build/handoff_trial/kit_abs/asap7``), built a copy that
``diff -rq --no-dereference`` finds equal to ``build/kit/asap7``, in 4 s.
The script changes to the folder above its own, as it does in ``scripts/``.
Run from the package with no target, it made its copy in
``build/handoff_trial/build/kit/asap7`` and printed
``kit: ready at build/kit/asap7``. A user must give it an absolute target
and set ``FLOW_HOME``.

Weaknesses
----------

- The manifest's commit is that of the checkout at hand-off, not of the
  layouts. Here it would be 5bbb90c-dirty, while the layouts come from
  8794cbd and c7bf645. The layout date column is the only link to them.
- The earlier ``make handoff`` reached the partition's flow targets, which are
  phony, and they rewrote the partition's GDS (16:53:38) and LEF (16:53:45)
  after the top was built. The GDS differs from the copy that the top merged
  in 1,356 bytes, all in record dates, and the LEF is equal. Had a partition
  stage been out of date, the same targets would have rebuilt it after the
  top. The new check against ``build/l1d/abstract`` fails such a package.
- The partition's SPEF at SS, TT and FF is one extraction (``views.tcl``
  extracts with one RC corner in each session). The three files differ in
  four resistor values.
- ``kit_setup.sh`` is copied as it stands in ``scripts/``, with the path
  behaviour described above.

Unchecked
---------

Hold and the TT and FF corners were not timed, and the partition's Liberty
at TT and FF and its SPEF at TT and FF were not read. The GDS files were only
hashed, and the partition's GDS compared with the top's copy. The
partition's LEF was read at the top, not checked against its GDS. The new
``make handoff`` recipe was not run as a whole: its two new steps, the kit
script copy and the manifest, were run by hand on the copy as shown above.

Release run
-----------

``make handoff`` was run as a whole on the layout of release 1.0 (run 14, the
top that commit b072792 builds, and the partition of commit 8794cbd), after
its recipe stopped going through the partition's flow targets, and wrote 21
files and ``MANIFEST.csv`` into ``build/handoff`` (the manifest names the
checkout it was written from, 8c385dc, and each file's layout date). Then
``make handoff-trial`` read the folder back, with the kit copy's cells, and
printed::

   level     mode     setup ps    setup TNS
   l1d       func        -20.5       -271.6
   l1d       shift      6421.4          0.0
   l1d_bank  func         26.9          0.0
   l1d_bank  shift      6474.9          0.0
   trial: every case read, linked and timed at SS

The trial's functional setup of the top (-20.5 ps) is read by the
place-and-route tool's timer on the flow's SPEF; the sign-off run reads
-24.8 ps on its own extraction. What the first trial left unchecked is still
unchecked.

Release 1.1
-----------

``make handoff`` and ``make handoff-trial`` ran in the clone of the clean
``make signoff`` of commit b8ce73f (release 1.1), after both levels' sign-off
runs and beside the top's release run, at 12:22 UTC on 2026-12-22. The
package holds the layouts of that run (run 19's top, rebuilt). The trial read
every level and mode and printed::

   level     mode     setup ps    setup TNS
   l1d       func         16.0          0.0
   l1d       shift      6455.4          0.0
   l1d_bank  func         26.9          0.0
   l1d_bank  shift      6474.9          0.0
   trial: every case read, linked and timed at SS

The top linked 67,742 instances and the partition 19,050. The top's +16.0 ps
is the flow's extraction figure of run 19; sign-off reads +4.8 ps on the same
layout.

Release 1.2
-----------

``make handoff`` and ``make handoff-trial`` ran in the clone of the clean
``make signoff`` of commit ae85e1a (release 1.2), after both levels' sign-off
runs and beside their release runs, at 23:15 UTC on 2026-12-22. The package
holds the layouts of that run (run 21's top and the partition with its SLVT
tree). The trial read every level and mode and printed::

   level     mode     setup ps    setup TNS
   l1d       func         13.4          0.0
   l1d       shift      6440.4          0.0
   l1d_bank  func         41.8          0.0
   l1d_bank  shift      6489.9          0.0
   trial: every case read, linked and timed at SS

The top linked 61,117 instances and the partition 18,919. Sign-off reads
+6.9 ps of setup on the top's layout and +46.0 ps on the partition's.

Bank partition, sign-off target and pass
========================================

``make signoff-bank`` was run once as a whole: it removed the partition's
synthesis netlist, flow results and timing views, synthesized the revised RTL
again, rebuilt the layout to GDS, wrote the views and the IR report, ran the
sign-off command, the scan shift simulation and the target checks. It took
23 minutes, 3 of them for the build. The layout came out the same as in
``08_bank_revised_rtl_signoff`` (the same slacks, cell count and views), and
``record`` found all 17 figures within 2% of ``runs/signoff.csv``.

::

   FAIL  gatesim      22 of 23 items passed, 968 s
           fail pending/*: nothing fails under the pending row l1d_bank:gatesim:*: remove the row
   SIGNOFF FAIL l1d_bank (not signed off): 27 passed; failed: gatesim; not
   applicable: frozen, antenna, rebuilt, levels, goals, faults
   scan: PASS every chain shifts its pattern to scan_out
   targets: all checks passed

Cause
-----

The top's request and response crossbars had been revised between the two
runs, and every gate simulation now passed on both netlists. Only the row in
``signoff/pending`` for the gate simulation failed, since nothing failed under
it any more.

Fix
---

The row was removed, and ``signoff/pending`` holds no row for the partition.
A whole run on the same layout then passed:

::

   PASS  gatesim      22 of 22 items passed, 797 s
   PASS  drc          3 of 3 items passed, 945 s
   PASS  mutants      2 of 2 items passed, 1012 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS l1d_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults

=================================  ==================  ==================
Figure                             ``signoff-bank``    Last whole run
=================================  ==================  ==================
Verdict                            FAIL (pending row)  PASS
Setup slack, func, SS              +39.3 ps            +39.3 ps
Hold slack, func, FF               +6.5 ps             +6.5 ps
Cell area                          3,142.9 um2         3,142.9 um2
Scan shift, 8 chains               pass                not rerun
Targets                            pass                not rerun
=================================  ==================  ==================

The settings file of the flow had one comment block reordered after these
runs, with no change of value, so the next ``make`` of the partition redoes
the flow from the floorplan.

Bank partition, first sign-off run
==================================

The first whole sign-off run (``signoff run signoff/l1d_bank.toml -j 4``) took
the layout of ``05_bank_route_and_pair_gaps``. Its netlist came from a bank RTL
in the middle of a revision, with ``wr_vtag`` and ``wr_number`` already
removed and the queue still four entries deep, and from the constraints with
the 400 ps port budgets. The run took about 15 minutes, most of it in the
mutants, DRC and gate simulation.

::

   SIGNOFF FAIL l1d_bank (not signed off): 18 passed; failed: mutants, gatesim,
   equiv, rtl, structure, crossings, power, ir, parasitics, record; not
   applicable: frozen, antenna, rebuilt, levels, goals, faults

Timing, clocks, placement, routing, DRC and LVS passed:

=====================================  ======================================
Figure (report.json)                   Value
=====================================  ======================================
Setup slack, func, SS / TT / FF        +43.1 / +203.9 / +274.2 ps
Hold slack, func, SS / TT / FF         +22.9 / +13.6 / +7.9 ps
Clock latency (SS), skew               184.8 ps, 26.6 ps
Port register skew (SS), limit         13.4 ps, 47.6 ps
Clock pin slew (TT), limit             29.7 ps, 60 ps
Router violations, DRC violations      0, 0
Wire length, vias                      159,577 um, 184,022
=====================================  ======================================

Cause
-----

Most failures had one cause in the layout. The scan enable tree's buffers
were named ``scan_en_tree_L_N`` and so were their output nets, which the
netlist readers refuse:

::

   ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same
   name was already created at .../layout/final.v:17809.7-17809.23!

That stopped equiv, rtl, structure, crossings, power, ir and the final
netlist's gate simulation. The same names left 80 nets without parasitics:

::

   fail SS: 80 of 18651 loaded nets have no or partial parasitics (unrouted or
   open?): scan_en_tree_0_0, scan_en_tree_0_1, scan_en_tree_0_10, ...

The rest are not caused by the layout. The gate simulation of the synthesized
netlist failed in every run from random starts on an assertion of the top's
store register (``l1d_request_xbar.sv:459``), the mutants check caught 25 of
30 (83.3%, at least 85%), and ``record`` had no row for the partition in
``runs/signoff.csv`` yet.

Fix
---

The scan stitching now names each buffer's output net ``NAME_out``. The layout
was rebuilt from the scan stitching on, with the same netlist, and a run of
the affected checks (``--only equiv,rtl,structure,crossings,parasitics,gatesim,power,ir``)
gave:

::

   PASS  structure    6 of 6 items passed, 23 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  parasitics   3 of 3 items passed, 182 s
   PASS  crossings    2 of 2 items passed, 212 s
   FAIL  gatesim      0 of 20 items passed, 238 s
   FAIL  rtl          5 of 6 items passed, 258 s
   PASS  power        3 of 3 items passed, 287 s
   PASS  ir           2 of 2 items passed, 359 s

Power was 69.3 mW with the macros, and the static drop 0.42% on VDD and 0.39%
on VSS (2.95 mV at the tag macro of way 0), against the partition's 0.6%. The
rtl check now failed because the RTL had moved on under the netlist (888
registers of the new queue had no partner), and the gate simulation of both
netlists failed on assertions in the top's RTL (``l1d_request_xbar.sv:431``,
``l1d_l2_if.sv:203``). Both wait for the finished RTL revision.

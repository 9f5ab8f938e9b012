Bank partition on the revised RTL, sign-off
===========================================

The revised bank RTL (``wr_vtag`` and ``wr_number`` removed, ``QUEUE_DEPTH``
8) was taken from synthesis to GDS and views, with the 400 ps port budgets,
and signed off as a whole (``signoff run signoff/l1d_bank.toml -j 4 --record``).
Synthesis gave 14,561 cells and 4,794 flops (3,906 at depth 4).

Cause
-----

The first whole run on this RTL failed ``electrical`` on one port:

::

   FAIL  electrical   12 of 13 items passed, 425 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: sweep_number[2]

The port had its buffer (``input269``) up to the placement. The setup repair
after the clock tree rebuilt the cone behind it and folded the buffer into an
AO22 (``remap2719``), so the port drove logic directly from then on. The same
run failed ``gatesim`` (see below), and ``mutants`` caught 25 of 30 (83.3%)
with the bench of that hour.

Fix
---

The clock tree hook now marks the buffer on every signal port as not to be
touched before the repairs (891 buffers), and the mark stays with them
through the repairs at global route. The layout was rebuilt from the clock
tree, and ``--only slack,electrical`` passed before the final run.

A hold margin of 15 ps instead of 10 was also tried on this layout, to leave
more room for the top's flat timing. It took 2,481 hold buffers instead of
1,316 and brought back one overflowed edge on M6 in global routing, so the
margin stays at 10 ps.

==================================  ===============  ===============
Figure                              Before the fix   Final
==================================  ===============  ===============
Ports without a buffer              1                0
Setup slack, func, SS (sign-off)    +34.5 ps         +39.3 ps
Hold slack, func, FF (sign-off)     +10.7 ps         +6.5 ps
Hold buffers                        1,298            1,316
Cell area (sign-off)                3,132.6 um2      3,142.9 um2
==================================  ===============  ===============

Results
-------

The final run passed 26 checks and failed one:

::

   FAIL  gatesim      0 of 22 items passed, 1009 s
   SIGNOFF FAIL l1d_bank (not signed off): 26 passed; failed: gatesim; not
   applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every gate simulation, on both netlists, stops at time 0 on an assertion of
the top's RTL (``l1d_request_xbar.sv:454`` with the synthesized bank,
``l1d_response_xbar.sv:298`` with the routed one), from every start. The
bench passes on the RTL in the same run, so the cause lies in the top's
assertions or the bench's reset, outside the bank layout. It was listed in
``signoff/pending`` until a revision of the top's crossbars cleared it
(``09_bank_signoff_target``). The ``record`` check wrote the run's 15 main figures to
``runs/signoff.csv`` and compared nothing.

=======================================  ==========================================
Figure                                   Final layout
=======================================  ==========================================
Setup slack, func, SS / TT / FF          +39.3 / +172.8 / +247.6 ps
Hold slack, func, SS / TT / FF           +20.9 / +13.5 / +6.5 ps
Worst setup path                         ``req_issue_port[1]`` to the enable of
                                         ``u_issue.u_data_gate`` (flow, +37.3 ps)
Clock insertion delay, SS / FF           203.7 / 117.1 ps (``6_clock.rpt``)
Register skew, SS / FF                   24.4 / 18.8 ps
Macro clock pins from the mean, SS       -17.4 to -1.8 ps
Port register skew, limit (SS)           16.6 ps, 47.6 ps
Clock pin slew at TT, limit              23.5 ps, 60 ps
Global route overflow                    0
Router violations, DRC violations        0, 0
Static drop (sign-off, TT, workload)     0.39% VDD, 0.38% VSS (2.70 mV, tag way 0)
Static drop (own, TT, 3 and 1 mW)        0.29% VDD, 0.30% VSS
Power (workload)                         69.8 mW, 63.5 mW of it macros
Utilization (cells, taps, macros)        54.7%
SLVT share                               155 of 19,072 cells (0.8%)
Die                                      185.328 x 93 um
Cells (placed, without fill)             19,072
Wire length, vias                        179,436 um, 209,694
=======================================  ==========================================

The scan shift simulation passed on all eight chains (599 or 600 flops each),
and ``scripts/check_targets.tcl`` passed every target. The flow from synthesis
to GDS took about 2 minutes and the views, IR and picture another 30 s, on
four threads. The sign-off run took about 20 minutes.

Sign-off's ``utilisation_pct`` (87.9%) counts the core as the rows' extent.
The rows under the channel blockages and beside the data macros are cut, so
that figure leaves out most of the data row, and the 54.7% above is taken over
the core of the floorplan.

The timing views are written from an SDC without port drivers, each corner in
a session of its own. With ideal input edges those sessions read hold at FF
as -9.6 ps on the input registers, against +6.5 ps with the drivers of the
SDC, so the top's real drivers and the views' slew tables decide that margin.

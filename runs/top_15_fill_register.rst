Top run 15: the fill registered at the pins (branch, not in release 1.0)
========================================================================

Run 14 (``runs/top_14_release_candidate.rst``) misses hold at FF and setup at
SS on the fill buffer's write pins, which the L2 fill pins wrote in the cycle
of the fill. The branch ``fill-register`` (commits 99b65f0 and 52ff6e3, on
35929ca) registers the fill at the pins and writes the fill buffer from those
registers a cycle later: one more cycle of miss latency, the hit latency
unchanged, bench, four-state and the function checks of sign-off passing
(the branch's ``runs/fill_register.rst``). Run 15 is that branch's top, built
with ``make gds-top`` on 4 threads in its own work tree, from synthesis, on the
partition views of release 1.0. The branch's flow has no threshold recovery
(``tools/vt_recover.tcl`` came later), so its SLVT share was not brought down
and not measured.

==================================  ============  ============
Figure                              run 14        run 15
==================================  ============  ============
synthesis cells (top)               31,740        31,783
flow: setup SS after the tree       -90.4 ps      -43.0 ps
overflow after global route         8,121         2,508
detailed route violations           0             0
flow: setup SS, final               -21.9 ps      -5.8 ps
flow: hold FF, final                -7.4 ps       +3.8 ps
mean register arrival SS, routed    500.7 ps      483.1 ps
register skew SS / FF, routed       31.0 / 20.5   49.9 / 34.9
sign-off: setup func SS             -24.8 ps      -15.5 ps
sign-off: failing setup ends        20            16
sign-off: hold func FF              -8.8 ps       +4.1 ps
==================================  ============  ============

Sign-off figures are ``signoff run --only slack,electrical`` on each layout.
Run 15's sign-off misses setup only on ``l2_req_ready`` into the store
buffer's acknowledgement registers (``ack_done``, ``ack_fault``), 16 ends,
-15.5 ps, and meets hold in both modes. Its ``electrical`` group failed only on
a pending row of the branch that nothing fails under any more.

Not checked on run 15: the whole sign-off run (drc, drop, the audits), flat
timing, scan shift, the hit latency on its netlists, the target checks. The
branch is not merged into release 1.0, whose top is run 14.

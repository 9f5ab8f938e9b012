Top runs 13 and 14: the release candidate
==========================================

Run 13 took run 12 (``runs/top_11_scan_and_grid.rst``) with the spine's supply
straps trimmed out of the partitions (``runs/top_grid_trim.rst``), outputs
loaded with 10 fF in the flow, and kept port buffers. Run 14 added the RTL of
``runs/port_enables.rst``: the port heads and store slots open their clock
gates from registers, and the fill write's waiting flags moved beside the fill
buffer, where the anchors now place them; the miss write flag was taken off
the east anchors, since it feeds the miss table's allocation 150 um west. The
threshold recovery (``tools/vt_recover.tcl``) then ran on run 14's repaired
route. Both runs were ``make gds-top`` on 4 threads from synthesis, 20 and 14
minutes. The layout of run 14 is the one that commit b072792 builds.

Results
-------

==================================  ===========  ===========  ============
Figure                              run 11       run 13       run 14
==================================  ===========  ===========  ============
synthesis cells (top)               30,930       31,636       31,740
flow: setup SS after the tree       -140.9 ps    -216.7 ps    -90.4 ps
overflow after global route         545          103          8,121
detailed route violations           11           0            0
flow: setup SS, final               -113.0 ps    -197.6 ps    -21.9 ps
flow: hold FF, final                +5.3 ps      +6.9 ps      -7.4 ps
mean register arrival SS, routed    491.6 ps     510.8 ps     500.7 ps
register skew SS / FF, routed       36.5 / 37.0  51.9 / 44.1  31.0 / 20.5
sign-off: setup func SS             -115.5 ps    -191.4 ps    -24.8 ps
sign-off: failing setup ends        44           407          20
sign-off: hold func FF              -0.02 ps     +10.2 ps     -8.8 ps
sign-off: failing hold ends         1            0            70
SLVT share (targets check)          n/a          n/a          24.4%
flat timing: setup SS / hold FF     n/a          n/a          -11.9 / -8.1
==================================  ===========  ===========  ============

Sign-off figures are ``signoff run --only slack,electrical`` on each run's
routed database (run 14 before the threshold recovery, which left the worst
setup slack unchanged); the whole run of run 14 is in
``runs/l1d_signoff_verdict.txt``.

What is left
------------

Every miss of run 14 is at the L2 port:

- ``l2_req_ready`` into the store buffer's acknowledgement registers
  (``ack_done``, ``ack_fault``), -24.8 ps at SS. An accepted store releases its
  slot and acknowledges in the cycle of the accept (rule S3).
- ``l2_fill_id`` and ``l2_fill_data`` into the fill buffer macros' write pins,
  -11.9 ps of setup at SS in flat timing and -8.8 ps of hold at FF in sign-off
  on 70 ends. The pins write the macros in the cycle of the fill. With a 475 ps
  input budget, a minimum input delay of 0, the macros' 50 ps of setup and of
  hold (typical-only views, 10% derates) and the 5% derates of the clock paths,
  the hold padding that the fast corner needs breaks setup at the slow one.
  Registering the fill at the pins removes the window at the cost of a cycle
  of miss latency; that change is on the branch ``fill-register``, not in this
  layout (``runs/fill_register.rst``).

The global router's overflow after the tree's repair rose to 8,121 tracks on
M2, M4 and M6 (all on edges that still have free tracks), against 103 in run
13; the detailed route closed clean in both. Its cause was not examined.

Own checks on run 14
--------------------

- ``make check-targets-top``: aspect 5.30:1, channels 7.968 to 8.016 um and
  SLVT 24.4% (14,776 of 60,596 cells) pass; insertion at SS 500.7 ps fails
  against 381 ps; skew 31.0 ps at SS and 20.5 ps at FF pass.
- ``make flat-timing-top``: setup -11.9 ps at SS (functional), hold -8.1 ps
  (functional) and -3.5 ps (shift) at FF, all at the fill buffer's write pins,
  ``l2_req_ready`` and ``req0_gid`` into the port heads.
- ``make scan-sim-top``: ``scan: PASS every one of the 40 chains shifts its
  pattern to scan_out`` (top chains of 1,355 and 1,356 flops), 489 s.

Top runs 11 and 12: chains by clock leaf, port budgets on routed wires, L2 request queue
========================================================================================

Run 11 took run 09's layout (``runs/top_09_repair_volume.rst``) from the power
grid on, with three changes: the top's chains are stitched again by clock leaf
once the tree is built (``flow/l1d/scan_restitch.tcl``,
``runs/top_scan_restitch.rst``), the fill buffer's macro grid gains M6 straps
every 5.4 um and M5 straps every 1.35 um, as the partition has over its
memories, and the routed repair and the final report read the port budgets
again on extracted wires. Run 12 added the two-entry L2 request queue of
``runs/l2_request_queue.rst`` (commit 5a305f7, synthesized again) to run 11.
Both ran ``make gds-top`` on 4 threads.

Port budgets on routed wires
----------------------------

The constraints count each port's budget from a register clock pin that stands
at the registers' mean arrival when they are read. The flow read them after
the tree, on placement wires, and kept that pin. In run 09 it stood 40 ps
behind the routed mean, so the routed repair timed every input 40 ps late and
every output 40 ps early. ``tools/route_eco.tcl`` now extracts before it reads
the constraints, and ``flow/l1d/final_reports.tcl`` reads them again after the
parasitics.

Results
-------

==================================  ===========  ===========  ===========
Figure                              run 09       run 11       run 12
==================================  ===========  ===========  ===========
hold buffers at the tree            3,748        1,191        n/a
overflow after global route         3,742        545          120
mean register arrival SS, routed    494.5 ps     491.6 ps     558.2 ps
register skew SS, routed            40.5 ps      36.5 ps      65.7 ps
flow: setup SS, final               -97.4 ps     -113.0 ps    -149.3 ps
flow: setup TNS SS, final           -10.0 ns     -0.61 ns     -15.8 ns
flow: hold FF, final                +3.3 ps      +5.3 ps      +3.2 ps
sign-off: setup func SS             -103.1 ps    -115.5 ps    not run
sign-off: failing setup ends        626          44           not run
sign-off: hold func FF              +2.7 ps      -0.02 ps     not run
std cells in the routed netlist     57,752       55,111       n/a
SLVT share of those                 26.2%        24.6%        n/a
==================================  ===========  ===========  ===========

Sign-off figures are ``signoff run --only slack,electrical,ir`` on each run's
routed database. Run 11's sign-off setup misses on 44 ends, by 0.51 ns in all;
the worst is still ``l2_req_ready`` into the L2 request gate (-115.5 ps), then
``l2_fill_id`` into the fill buffer's write enable. Its one hold miss is
0.02 ps, at a fill buffer data pin. ``electrical`` fails only on
``scan_out[37]``, whose re-stitched chain ended on a flop with no buffer; a
chain of even length now ends in a kept buffer.

Run 12 removed ``l2_req_ready`` from the worst paths, but its tree came out
deeper: the partitions' clk pins were reached at 350 to 366 ps after the tree,
against 282 to 290 ps in run 11, and the registers were balanced to a mean of
547 ps. The paths from the load/store ports into the clock gates of the port
heads and store slots, and from ``l2_fill_id`` into the fill buffer's write
enable, then missed by 120 to 320 ps before repair and set the final figure.
They are taken up in the RTL (``runs/port_enables.rst``).

Not checked here: drc, flat timing and scan shift on runs 11 and 12; the drop
of run 11 is read in the next record.

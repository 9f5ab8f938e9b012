Top run 10: clock gate copies by register cluster (attempt, taken back)
=======================================================================

Run 09 left the worst paths on the enables of wide clock gates whose clock
pins the tree builder drives far ahead of their registers (after the tree,
on placement wires at SS):

=========================================  ==========  =========  =============
Gate                                       registers   x spread   clock ahead
=========================================  ==========  =========  =============
``u_l2_if.u_request_gate``                 377         355 um     about 230 ps
``u_store_buffer.g_slot[0..7].u_gate``     288 each    282-289    about 190 ps
``u_response_xbar.g_port[*].u_data_gate``  256 each    252 um
``g_port[*].u_port_in.u_head_gate``        70 to 76    207-235
=========================================  ==========  =========  =============

Attempt
-------

A pre-tree script (``clock_gates.tcl`` in the clock tree hook) cut each gate's
registers, sorted by x, into runs of at most 32 and gave each run a copy of
the gate at its centre, with the same clock, enable and test enable: 147
copies of 49 gates. The rest of the run was top_09's.

Result
------

=================================  ===========  ===========
Figure (SS)                        top_09       attempt
=================================  ===========  ===========
register mean, after the tree      485.4 ps     479.6 ps
register skew, after the tree      21.2 ps      33.0 ps
setup after the tree's repair      -140.9 ps    -180.2 ps
setup after global route repair    -128.1 ps    -185.1 ps
overflow after global route        3,742        3,194
=================================  ===========  ===========

The copies took their clock later, but each enable now had to reach up to 12
copies spread over the gate's 355 um, so the loss moved to the enable wire.
Before repair the groups read::

   port l2_req_ready -> u_l2_if                                 33     -787.5
   port req2_valid -> u_store_buffer                            18     -557.5
   port req1_op -> u_store_buffer                               19     -523.1

The run was stopped at detailed routing and the script was taken out of the
flow. The enables of these gates come from input ports in the same cycle
(``l2_req_ready`` with 475 ps of the period outside, the request ports with
380 ps), so the cure belongs in the RTL: the L2 request port gets a two-entry
output queue whose upstream side reads only registered state
(``runs/l2_request_queue.rst``).

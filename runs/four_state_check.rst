Four-state reset check
======================

The check holds reset on ``l1d`` for 12 cycles with every input driven, then
runs 400 cycles of light traffic on the four ports against an L2 that answers
every read, in the simulator's four-state mode. Registers and macro contents
start unknown. From the sixth edge with ``rst_n`` low on, it fails every cycle
in which a valid, ready or status output, ``l2_req_op``, ``l2_req_id`` or
``scan_out`` is unknown. The bench top is ``tb/l1d_four_state_tb.sv``, and you
run it with ``make four-state`` (``tb/README.rst`` has the details). A run,
build included, takes about a second.

First run
---------

The first run was on the revised RTL with ``QUEUE_DEPTH`` 8, before the port
status and the L2 request opcode and ID had a reset. Every valid and ready
output and ``scan_out`` were known from the sixth reset edge on. Three groups
of outputs were not.

.. code-block:: text

   [472] drained: 199 requests accepted, 199 responses, 135 L2 reads, 48 L2 stores, 135 fills, 467 cycles checked, 421 with unknown outputs
   [472] l2_req_id unknown in 22 cycles, first 6, last 27
   [472] l2_req_op unknown in 22 cycles, first 6, last 27
   [472] rsp0_status unknown in 46 cycles, first 6, last 56
   [472] rsp1_status unknown in 67 cycles, first 6, last 80
   [472] rsp2_status unknown in 390 cycles, first 6, last 472
   [472] rsp3_status unknown in 168 cycles, first 6, last 194
   FOUR-STATE FAIL: control outputs were unknown in 421 of 467 cycles after reset acted

``l2_req_op`` and ``l2_req_id`` came from the L2 request register in
``l1d_l2_if``, which had no reset and was clocked through a gate that opened
only when an event was sent, so both stayed unknown until the first L2
request. ``rsp{p}_status`` was loaded in every cycle, between responses from
an acknowledgement register of ``l1d_response_xbar`` or from a bank's status
register, neither of which had a reset. It stayed unknown between responses
until those registers had been loaded once, which on port 2 did not happen in
the whole run. The status was known in every
cycle with ``rsp{p}_valid`` high.

The RTL now opens the request register's clock gate in reset and resets the
opcode to a read with ID 0, and it resets the port status and holds it at OK
between responses. The check passes on it.

.. code-block:: text

   [472] drained: 199 requests accepted, 199 responses, 135 L2 reads, 48 L2 stores, 135 fills, 467 cycles checked, 0 with unknown outputs
   FOUR-STATE PASS: no unknown control output in 467 cycles after reset acted

The check on a bad input
------------------------

To show that the check finds a missing reset, it was run on a copy of the
current RTL outside the repository with one line removed, the reset of
``l2_req_valid`` in ``l1d_l2_if``. The valid then stays unknown until the first
L2 request slot after reset, and the check names it:

.. code-block:: text

   [6] unknown: l2_req_valid
   [472] l2_req_valid unknown in 10 cycles, first 6, last 15
   FOUR-STATE FAIL: control outputs were unknown in 10 of 467 cycles after reset acted

======================================== ======= =============================================
RTL                                      Verdict Outputs reported unknown
======================================== ======= =============================================
before the status and request resets     FAIL    ``l2_req_op``, ``l2_req_id``, ``rsp0_status``
                                                 to ``rsp3_status``
current                                  PASS    none in 467 cycles
current, ``l2_req_valid`` reset removed  FAIL    ``l2_req_valid`` in cycles 6 to 15
======================================== ======= =============================================

What is not checked
-------------------

- Data outputs (``rsp{p}_data``, ``l2_req_addr``, ``l2_req_gid``,
  ``l2_req_wdata`` and ``l2_req_wmask``) are not checked, nor is
  ``rsp{p}_tag`` in cycles without a response.
- The run starts from one reset after power-up. A reset in the middle of
  traffic is covered by the ``reset`` run of the testbench in two-state
  simulation only.
- ``test_mode`` and ``scan_en`` are held low.

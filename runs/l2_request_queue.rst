L2 request queue
================

The routed top's timing report had its worst setup path from the
``l2_req_ready`` input to the enable of the request registers' clock gate,
``u_l2_if.u_request_gate.u_cell/ENA``, missing by 100 to 180 ps. The input
arrives 475 ps into the 952 ps period from the network stop beyond the east
end. In ``l1d_l2_if`` it decided ``load = !l2_req_valid || l2_req_ready`` and so
the send, which enabled the gate of the 377 request registers, popped the bank
event FIFOs, moved the round-robin pointer, allocated the miss entry and
selected the store data. The gate's clock arrives about 230 ps ahead of its
registers, so its enable has that much less time than their data inputs.
Cloning the gate moved the loss onto its enable wire.

Change
------

Commit 5a305f7 puts a two-entry queue at the L2 request port. An event leaves
its FIFO whenever the entry at the queue's write pointer is free, a registered
condition, so the pops, the pointer, the miss allocation, the store data read
and the two entry clock gates no longer depend on ``l2_req_ready``. The input
now reaches only the valid flags, the read pointer and its copies, and the
release and acknowledgement of an accepted store (rule S3 is unchanged). The
entry at the read pointer drives the pins through a 2:1 multiplexer. A read's
miss-table fields go into a register of their own, written one cycle after the
read enters the queue as before, and a request still reaches the pins one
cycle after it leaves its FIFO.

With a single read pointer the synthesis estimate put a four-stage inverter
tree between it and the 356 multiplexers and missed the clock by 62 ps on
``read_pointer`` to ``l2_req_id[5]``, and the top came to 32,016 cells, over
the specification's ceiling of 32,000. Ten copies of the read pointer, one for
each group of 24 to 44 pins, brought both back. Sixteen data groups instead of
eight gave a worse estimate (13 ps) and were not kept.

==================================================  ====================  ====================
Synthesis of the top                                Before (aafbd8a)      After (5a305f7)
==================================================  ====================  ====================
Cells                                               30,930                31,636
Flops                                               10,443                10,836
Clock gates                                         137                   139
Clock missed, estimate of the layout                3 ps                  7 ps
Latest path of the estimate                         ``u_bank0/scan_out``  ``pin_pointer[7]``
                                                    to ``scan_out``       to ``l2_req_wmask``
Latest path from ``l2_req_ready`` in the estimate   +59.8 ps, to a FIFO   +186.9 ps, to a
                                                    count                 store slot flag
==================================================  ====================  ====================

The flops grow by 393. Two entries of 361 bits (the 355 request bits with the
store's slot and acknowledgement entry) replace the 355 request registers, a
miss-table register of 35 bits replaces 22 request fields, and 14 pointer,
copy and valid flag bits replace ``l2_req_valid``. The estimate does not model
the early clock of a gate, which is why it showed the old ready path with
slack.

Bench results
-------------

``make bench`` (Verilator) and ``make bench-sim`` pass all 11 runs, and
``make four-state`` passes (197 requests, 478 cycles checked, none with an
unknown output). The ``misses`` run ends with a backlog of 720 load misses
held in full event FIFOs and then releases them:

.. code-block:: text

   [4696] full rate: 400 L2 requests in 400 cycles with the L2 always ready
   FIGURE l2_requests_per_kcycle 1000
   [5006] back-pressure: 167 L2 requests in 167 cycles with the L2 ready

So the port carries one request in every cycle while the L2 is ready, and one
in every ready cycle with ready random at 50%. The back-pressure runs that were
there before (``conflicts`` at 50% and 25% ready, ``misses`` at 60%,
``random`` at 30 to 100%, held requests in ``stores`` and ``recycle``) pass
unchanged. The L2 model now fails a presented request that changes or drops
before it is accepted. It also sends a stray fill only while no request is
presented, since a read now takes its ID when it enters the queue and can wait
there unseen behind the presented one. The new checks also pass on the old RTL
in the six runs tried there (``misses``, ``random``, ``reset``, ``review``,
``stores``, ``conflicts``). A copy of the new RTL that sends only into an empty
queue failed the full-rate and back-pressure windows, and one that wrote both
entries at each send failed the hold check.

Function sign-off
-----------------

``signoff run signoff/l1d.toml -j 3 --only lock,design,bench,mutants --out
build/so_function`` (signoff 1.6d) on commit 5a305f7:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        15 of 15 items passed, 143 s
   PASS  mutants      2 of 2 items passed, 754 s
   figures: bench_peak_sectors_per_kcycle=4000 bench_hit_latency_cycles=6 bench_sustained_loads_per_kcycle=3461 bench_l2_requests_per_kcycle=1000
   SIGNOFF PARTIAL l1d (not signed off): 4 passed; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The mutants caught 29 of 30 drawn over all modules and 17 of 20 in control
logic, with one more proved equivalent. Two drawn mutants in ``l1d_l2_if``
and its FIFOs were caught. The four survivors are all inside the bank
partition:

- ``l1d_bank.sv:354``, ``c4_load`` stuck at 1 in the tag compare enable. The
  compare then also runs for installs, sweeps and idle slots, but every use of
  its hits is qualified by a load or a store.
- ``l1d_bank_state.sv:45``, the pending row written in every cycle. In a slot
  with no operation, C4 writes back the row that C3 read for the same set, so
  nothing changes.
- ``l1d_bank_state.sv:40``, the reset of the poison bits lost. A poison bit
  matters only while its sector is pending, and a sector that becomes pending
  clears it.
- ``l1d_bank_control.sv:213``, a hit response raised for a store hit. The top
  ignores a bank response for an operation it did not grant as a load, so the
  pins cannot show it (``tb/README.rst``, section Limits).

None of them can be seen at the pins of ``l1d``, so no test of the top can
catch them. The same check on an export of commit aafbd8a, before the change,
drew the same 51 mutants with the same verdicts and the same four survivors,
so the survivors are not new.

The draw holds no mutant of the new queue logic. Two made by hand on a copy of
the RTL were caught by the ``stores``, ``conflicts``, ``misses`` and ``random``
runs: one data group's mask taken always from entry 0, which fails on the
first store presented from entry 1, and the released slot taken at the write
pointer instead of the read pointer.

Other checks and gaps
---------------------

- The change was not placed or routed, so the loss on the old path is gone by
  construction but the new paths (read pointer copies to the pins, FIFO heads
  to the entries) are known only from the synthesis estimate.
- ``flow/l1d/anchors.tcl`` names the queue's registers, gates and pointer
  copies in place of the request registers. Its patterns were matched against
  the synthesized netlist (43 and 734 cells), not run in the layout flow.
- Gate-level simulation was not run. Coverage was run apart
  (``signoff run signoff/l1d.toml -j 3 --only coverage``) and passes with
  1,145 of 1,145 lines and 448 of 448 branches, the new queue included.
- The protocol models need no change. The message model sends an event from
  the FIFO head to the L2 in one step, and a queue that keeps the order is
  inside what that covers. ``make model`` with three threads passes as
  before (messages 2,076,461 states, pipeline 596,260, pipeline_parity
  92,120, 4 min 6 s). The models do not read the RTL, so this shows only that
  they still hold.

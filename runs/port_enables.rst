Port and fill write enables
===========================

The routed top's timing report at SS (952 ps period) had input ports reaching
clock gate enables in the same cycle. In ``l1d_port_in`` the skid buffer
gates ``u_head_gate`` and ``u_second_gate`` were enabled by ``load_head`` and
``load_second``, both built from ``push = req_valid && req_ready``. In
``l1d_store_buffer`` each slot's ``u_gate`` was enabled by ``slot_write``,
from the port's valid and opcode. The load/store inputs arrive 380 ps into
the period, and the tree builder clocks each of these wide gates 150 to
250 ps ahead of its registers, which are byte-sliced over 200 to 350 um of the
strip. The paths missed setup by up to 320 ps before repair and 40 to 60 ps
after. The fill buffer's write enable came from ``l2_fill_id`` (475 ps)
through the miss table's 64 waiting flags, about 150 um west of the macros,
and missed by 32 to 220 ps.

Change
------

Commit 1ec11f9 opens these gates from registers alone:

- A free skid buffer entry takes the pins in every cycle in which
  ``req_ready`` (a register) is high. The head is loaded when the buffer is
  empty or its only request leaves, and the second entry when one request
  stays. The count and ``head_valid`` still change only with a transfer.
- A port's first free store-data slot, chosen from the busy flags, takes the
  data and mask in every cycle in which the port is ready. Only a store
  transfer marks it busy, and ``slot_room`` is computed as before. A ready
  port always has a free slot, because ready is registered from the room of
  the cycle before and a slot only becomes busy by a transfer.
- The acknowledgement gates (``ack_write``) were left alone. They are enabled
  by ``store_take``, which comes from the head registers, the stored context
  comparison, the queue room and ``ack_available``, all registered.

The 64 waiting flags turned out to have no reader but ``fill_write``. With a
copy kept beside them, synthesis removed the originals as unused (flops grew
by 7, not 71), so the flags were moved rather than copied. The write is now
decided from these registers, which serve it alone:

==================================== ===== =====================================
Register                             Bits  Content
==================================== ===== =====================================
``u_miss_table.fill_waiting``        64    the entry waits for its fill (was
                                           ``waiting``)
``u_miss_table.fill_waiting_live``   1     copy of ``fill_live``
``u_miss_table.fill_waiting_id``     6     copy of ``u_l2_if.fill_id``
==================================== ===== =====================================

A flag is set as its entry is written and cleared from the two copies in the
cycle after its fill is written, exactly as ``waiting`` was from ``fill_live``
and ``fill_id``. In the netlist the 71 flops are
``u_miss_table.fill_waiting[0..63]$_SDFFE_PP0P_``,
``u_miss_table.fill_waiting_live$_SDFF_PP0_`` and
``u_miss_table.fill_waiting_id[0..5]$_DFFE_PP_``, which
``u_miss_table.fill_waiting*`` matches and nothing else. New assertions check
that the live copy equals ``fill_live``, that the ID copy equals ``fill_id``
while ``fill_live`` is high (neither ID register is reset), that only busy
entries wait, that a ready port never holds two requests and that only free
slots are loaded. No cycle is added. Hits still take 6 cycles, and every
run ends in the same cycle as on the RTL before (``misses`` with its new
phase on both).

Synthesis
---------

``make synth-top THREADS=3``, before on commit b857b7a and after on 1ec11f9:

.. code-block:: text

   before: [FLOW-040] 31644 cells, 10836 of them registers, area 6299.3; the clock of 952 ps is missed by 7 ps
   after:  [FLOW-040] 31748 cells, 10843 of them registers, area 6307.3; the clock of 952 ps is missed by 6 ps
   after:  Path from l2_fill_id[2] to u_fill_buffer.g_slice[0].u_ram.u_macro/wen_in: starts at 251.724,
           arrives at 705.331, is needed at 814.910, slack 109.579

============================================ ======================== ========================
Synthesis of the top                         Before (b857b7a)         After (1ec11f9)
============================================ ======================== ========================
Cells                                        31,636                   31,740
Flops                                        10,836                   10,843
Clock gates                                  139                      139
Gate enables reached from ``req*_valid``     16                       0
Gate enables reached from ``req*_op``        8                        0
Clock missed, estimate of the layout         7 ps                     6 ps
Latest path of the estimate                  ``pin_pointer[7]`` to    ``pin_pointer[1]`` to
                                             ``l2_req_wmask[20]``     ``l2_req_addr[43]``
Latest register path of the estimate         +10.9 ps                 +22.3 ps
``l2_fill_id`` to the fill buffer's write    +121.0 ps                +109.6 ps
enable, estimate
Latest path from ``req*_valid``, before      +39.7 ps, to             +187.9 ps, to
repair with ideal clocks (``paths.rpt``)     ``head_match``           ``slot_busy[1]``
Worst path before repair (``paths.rpt``)     -248.2 ps                -283.1 ps
============================================ ======================== ========================

The gate enables were counted by tracing the fan-in of every clock gate's
ENA pin in the synthesized netlist. No other request field, ``l2_req_ready``
or ``l2_fill_*`` reaches a gate, before or after. ``l2_fill_id`` and
``l2_fill_valid`` reach the four fill buffer write enables, as they must.
The estimate places nothing, so it cannot show the 150 um that the change
removes from the fill path, and it does not model the early clock of a gate.
The fill path keeps its logic, and its 11 ps of estimate lost are spread
over the sizes of its multiplexer gates. The worst path before repair moved
to ``u_l2_if.table_number[3]`` to ``u_context.count[14][6]``, which the
change does not touch (-221.5 ps on that endpoint before). Of the 104 more
cells, 7 are flops. The others were not broken down. The new logic is the
decode of the ID copy that clears the waiting flags, which no longer shares
the decode of ``fill_id``, and the slot load terms.

Bench results
-------------

``make bench`` (Verilator) and ``make bench-sim`` pass all 11 runs, with the
same figures as before (4,000 peak sectors and 3,461 sustained loads a
thousand cycles, 1,000 L2 requests a thousand cycles, hit latency 6). The
bench already drives random fields on idle ports and an idle fill port, so
the junk loads ran in every run. ``make four-state`` passes (197 requests, 478
cycles checked, none with an unknown control output). Its bench now leaves
every request and fill field unknown while the valid is low. The RTL before
the change passes that bench too, and a copy that loads the head in every
ready cycle fails it in 3,409 of 3,430 cycles.

Function sign-off
-----------------

``signoff run signoff/l1d.toml -j 3 --only lock,design,bench,mutants --out
build/so_function`` (signoff 1.6d) on commit 1ec11f9:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        15 of 15 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 746 s
   figures: bench_peak_sectors_per_kcycle=4000 bench_hit_latency_cycles=6 bench_sustained_loads_per_kcycle=3461 bench_l2_requests_per_kcycle=1000
   SIGNOFF PARTIAL l1d (not signed off): 4 passed; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The mutants caught 29 of 30 drawn over all modules and 17 of 20 in control
logic, with one more proved equivalent, as on commit b857b7a.

``designs/l1d.json`` needed no change (``make design-json-check`` passes).
The four survivors are those of ``runs/l2_request_queue.rst``, all inside the
bank partition and invisible at the pins of ``l1d``. The draw holds no mutant
of the changed lines, so mutants were made by hand and run through all 11
runs in the simulator, which also checks the assertions:

============================================ ============= =================
Mutant                                       Runs failed   Assertions
============================================ ============= =================
head loaded in every ready cycle             11            failed
head loaded only from an empty buffer        11            held
slot loaded whatever its target (slot 0)     9             failed
slot target inverted (slot 1)                9             failed
waiting flag never cleared                   4             failed
ID copy stuck at 0                           11            failed
live copy stuck at 0                         4             failed
second fill in the next cycle not dropped    1 (misses)    held
second entry loaded in every ready cycle     0             held
============================================ ============= =================

A run fails on the bench's own checks, which are all that the sign-off's
Verilator runs see. The mutant that writes a second fill for the same ID in
the next cycle passed all 11 runs of the bench before this change, and the
same change on commit b857b7a passed the six runs tried there (``misses``,
``random``, ``reset``, ``review``, ``stores``, ``errors``). The ``misses`` run
therefore now follows 40 fills, each in the next cycle, with a second fill
for the same ID and inverted data, and the responses must carry the first
fill's data. The run fails the mutant with data mismatches (it stops at the
ninth error) and passes on the RTL before and after the change. The
surviving mutant is equivalent. A ready port holds at most one request, so
its second entry is free in every ready cycle and could load in each of them.
It would cost only power, so the second entry loads only while the head holds
a request that stays.

Power
-----

The skid buffer heads and the store-data slots now clock in every cycle in
which their port is ready, whether or not a request arrives. A head holds 70
flops (76 on port 0) and a slot 288. The flops behind the skid buffer and
slot gates, counted over the bench runs in the simulator:

============= ================= ================= ==================
Run           Flops clocked a   Flops clocked a   Added power,
              cycle, before     cycle, after      estimate
============= ================= ================= ==================
``workload``  193               1,437             1.0 mW
``conflicts`` 136               894               0.6 mW
``stores``    90                1,005             0.8 mW
``misses``    53                772               0.6 mW
``random``    41                460               0.4 mW
============= ================= ================= ==================

The estimate takes about 0.8 fJ a flop and cycle at TT (the clock pin's
internal energy of ``DFFHQNx1_ASAP7_75t_R``, about 0.5 fJ, and its 0.47 fF
charged at 0.7 V) at 1.05 GHz. With all four ports ready and idle the most is
about 1,440 flops a cycle, 1.2 mW, against the block's estimate of 145 mW.
The data switching of these flops comes on top whenever the load/store unit
changes the fields of an idle port. The bench drives random fields there,
which a real unit need not do.

Gaps
----

- The change was not placed or routed. Whether the routed paths now meet
  setup, and how far the fill write's registers move east, is known only
  once the layout anchors ``u_miss_table.fill_waiting*`` beside the fill
  buffer. ``flow/l1d/anchors.tcl`` was not changed here.
- The power figures are estimates from the liberty's clock pin energy and
  the simulated gate openings. The power check of the sign-off was not run.
- Coverage was run apart (``signoff run signoff/l1d.toml -j 3 --only
  coverage``) and passes with 1,156 of 1,156 lines and 456 of 456 branches.
  Gate-level simulation and equivalence were not run. Verilator, which the
  sign-off uses, does not check the assertions. The simulator checks them
  in ``make bench-sim`` and ``make four-state``.
- The protocol models hold no skid buffer entries and send no second fill
  for an ID, so ``make model`` was not run.

Fill register
=============

The routed top of run 14 (``runs/top_14_release_candidate.rst``) missed its
last setup and hold ends at the fill buffer's write pins. The four
``fakeregfile_64x64`` macros were written in the cycle in which a fill arrived,
with ``l2_fill_data`` straight into ``wdata_in`` and ``l2_fill_id`` through the
waiting flags into ``wen_in`` and ``waddr_in``. The L2 inputs have 475 ps of
the 952 ps period outside the block at SS and a minimum input delay of 0, the
macros need 50 ps of setup and 50 ps of hold with a 10% derate on their typical
views, and the clock's 5% derates take about 25 ps from each side at the top's
500 ps insertion. No window was left that both corners meet:

.. code-block:: text

   flat_timing  setup -11.9 ps at SS and hold -8.1 ps (functional) and -3.5 ps (shift) at FF,
                all at the fill buffer's write pins and l2_req_ready
   slack:hold/func/FF  -8.8 ps at FF on run 14, 70 ends, all from l2_fill_data and l2_fill_id
                into the fill buffer macros' write pins

The hold repair had already put 1,306 hold cells on those pins and 587 input
hold pads in front of them, and more padding at FF broke setup at SS.

Change
------

Commit 99b65f0 registers the fill at the pins and writes the fill buffer from
the registers one cycle later. ``l1d_l2_if`` takes the accept into
``fill_valid`` (reset), the ID, permissions and error flag into ``fill_id``,
``fill_perm`` and ``fill_err`` at an accept as before, and ``l2_fill_data``
into ``fill_data`` in every cycle. The miss table decides the write in the next
cycle from these registers and the waiting flags, and the entries take the
fill one cycle after the write, as they did before:

========= =============================================== =====================================
Cycle     Before                                          After
========= =============================================== =====================================
0         pins decide and write the fill buffer           pins into the fill registers
1         entry takes the fill, waiting flag cleared      registers decide and write the fill
                                                          buffer
2         entry's response and install can launch         entry takes the fill, waiting flag
                                                          cleared
========= =============================================== =====================================

- ``fill_live_id``, ``fill_live_perm`` and ``fill_live_err`` (9 flops) carry
  the written fill to the entries in cycle 2, since the fill registers may take
  the next fill in cycle 1.
- A second fill for the same ID accepted in the next cycle is decided while the
  entry still waits, and is dropped by comparing its ID with ``fill_live_id``.
  This takes the place of ``fill_waiting_live`` and ``fill_waiting_id``, the
  copies that served the compare before (7 flops).
- The data register has no clock gate. Only ``l2_fill_valid`` could close one
  in the cycle of the fill, and an input must not reach a gate enable again.
  The registered accept comes a cycle after the data that it would have to
  catch, and a gate on ``l2_fill_ready`` would be open in every cycle out of
  reset. A plain load enable from ``l2_fill_valid`` would keep the input off
  any gate but would add a multiplexer to each of the 256 flops to save only
  data switching while the port is idle.
- The fill buffer holds the data inverted. A ``DFFHQNx1`` has only an inverted
  output, so the data register needed 256 inverters in front of the macros.
  The read side already inverted each bit once for the write-data bus, so the
  inversion moved there at no cost.
- ``l2_fill_ready`` is unchanged. It is reset low and is high in every cycle
  out of reset.

A fill accepted at the edge at which a reset takes effect is dropped, because
``fill_valid`` is reset. One accepted in the cycle before is still written into
its row at that edge, and its entry is reset with the rest of the miss table.
The read of a row still comes at least three cycles after its write, and the
assertion near the end of ``l1d_miss_table.sv`` that a read never meets a fill
write of the same entry held in every run. A new assertion checks that an entry
takes its fill only once. A load miss whose entry is the only one ready is now
answered 8 cycles after its fill is accepted, one more than before (``errors``
run with ``+trace``, first miss: fill at cycle 52, response at 59 before and
at 60 after). Hits still take 6 cycles.

Variants
--------

The top had 260 cells to spare below its ceiling of 32,000, and 256 flops are
unavoidable here, so several forms of the miss-table side were synthesized
(``make synth-top THREADS=3``):

================================================ ======== ======= ============
Miss-table side                                  Cells    Flops   Miss cycles
================================================ ======== ======= ============
as committed, data not inverted                  32,183   11,102  +1
waiting flag cleared at the write, entries a     32,082   11,102  +1
cycle later
as committed with the copies of the live flag    31,990   11,109  +1
and ID kept
entries set at the write, no live register       31,901   11,092  0
as committed                                     31,783   11,102  +1
================================================ ======== ======= ============

All but the first row hold the data inverted. Synthesis of the top moves by
100 cells or more for small changes to the RTL, so the margin of 217 cells is
less than it looks. The form without a live register adds no cycle to a miss
and passed all 11 runs with every run's log the same, cycle for cycle, as
before the change. Its path from ``u_l2_if.fill_id`` through the 64-way choice
of the waiting flag to the entries' install flags read -46.2 ps before repair
(``report_checks`` on ideal clocks) and would cross the 150 um to the entries
on top. It was not kept, because the layout would have to show that path,
while the committed form leaves only short paths at the fill buffer.

Synthesis
---------

``make synth-top THREADS=3``, before on commit 35929ca and after on 99b65f0:

.. code-block:: text

   before: [FLOW-040] 31748 cells, 10843 of them registers, area 6307.3; the clock of 952 ps is missed by 6 ps
   after:  [FLOW-040] 31791 cells, 11102 of them registers, area 6364.0; the clock of 952 ps is missed by 3 ps
   after:  [FLOW-046] the latest path runs from u_bank0/scan_out[0] to scan_out[0]

============================================ ======================== ========================
Synthesis of the top                         Before (35929ca)         After (99b65f0)
============================================ ======================== ========================
Cells                                        31,740                   31,783
Flops                                        10,843                   11,102
Clock gates                                  139                      139
Clock missed, estimate of the layout         6 ps                     3 ps
Latest path of the estimate                  ``pin_pointer[1]`` to    ``u_bank0/scan_out[0]``
                                             ``l2_req_addr[43]``      to ``scan_out[0]``
Latest register path of the estimate         +22.3 ps                 +11.9 ps
Latest path from an ``l2_fill`` input,       +109.6 ps, to the        beyond +230 ps, not
estimate                                     macros' ``wen_in``       among the four latest
Latest path from an ``l2_fill`` input,       -242.5 ps, to            +235.3 ps, to
before repair (ideal clocks)                 ``fill_waiting_live``    ``u_l2_if.fill_perm[0]``
Latest path into ``wen_in``, before repair   -197.2 ps, from          -47.4 ps, from
                                             ``l2_fill_id[2]``        ``u_l2_if.fill_id[0]``
Worst path before repair (``paths.rpt``)     -283.1 ps                -233.3 ps
Inputs that reach a macro write pin          ``l2_fill_id``,          none
                                             ``l2_fill_valid``,
                                             ``l2_fill_data``
============================================ ======================== ========================

The paths before repair were read with ``report_checks`` after synthesis (ideal
clocks, wires by fan-out, no buffers), and the inputs were traced through the
netlists' logic to the macros' write pins and to the 139 gate enables,
which no load/store or L2 input reaches, before or after. The four latest
input paths of the estimate all start at ``l2_req_ready``. The path into
``wen_in`` loses 238 ps at an ``AOI211x1`` that drives five pins with a
465 ps slew, which repair sizes up. It now has the whole period from a
register instead of the 477 ps left after the input budget.

The estimate places nothing, so it cannot show the wire from the pins to the
macros, and it does not time hold. The input paths now end at flops, whose
setup and hold are a few ps, and the macros' write pins are reached from
registers a whole period earlier. Whether the hold repair can now pad the
inputs without breaking setup is known only from a layout.

Bench results
-------------

``make bench`` (Verilator) and ``make bench-sim`` pass all 11 runs with the
same figures (4,000 peak sectors and 3,461 sustained loads a thousand cycles,
1,000 L2 requests a thousand cycles, hit latency 6). The runs end at other
cycles, since every miss takes one more cycle (``misses`` at 5,749 against
5,727, ``recycle`` at 14,020 against 13,849, ``random`` at 5,316 against
5,611). The bench checks data and order, not the cycles of a miss. The only
timed miss is case ``r4_miss_under_hits`` (``within miss 60``), which took 41
cycles against 40. No check had to change. The ``misses`` run still sends 40
second fills, each in the cycle after the first fill for its ID, and 16 stray
fills, all dropped. ``make four-state`` passes (204 requests, 479 cycles
checked, none with an unknown control output). Its bench leaves every fill
field unknown while ``l2_fill_valid`` is low, so the data register holds
unknowns in idle cycles and is never written into a row.

Function sign-off
-----------------

``signoff run signoff/l1d.toml -j 3 --only lock,design,bench,mutants --out
build/so_function`` (signoff 1.6d) on commit 99b65f0:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  bench        15 of 15 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 768 s
   figures: bench_peak_sectors_per_kcycle=4000 bench_hit_latency_cycles=6 bench_sustained_loads_per_kcycle=3461 bench_l2_requests_per_kcycle=1000
   SIGNOFF PARTIAL l1d (not signed off): 4 passed; not run: coverage, gatesim, size, equiv, rtl, structure, ...

The mutants caught 29 of 30 drawn over all modules and 17 of 20 in control
logic, with one more proved equivalent. The four survivors are those of
``runs/l2_request_queue.rst``, inside the bank partition and invisible at the
pins. Two drawn mutants touch the new logic, a data bit inverted at the fill
buffer's inversion (``l1d_fill_buffer.sv:24``) and one at a macro's
``wdata_in``, and the ``errors`` run caught both. ``designs/l1d.json`` needed
no change (``make design-json-check`` passes).

Mutants of the changed lines were made by hand and run through all 11 runs
in the simulator, which also checks the assertions:

============================================== ============= ==================================
Mutant                                         Runs failed   Assertions that failed
============================================== ============= ==================================
second fill in the next cycle not dropped      1 (misses)    entry takes its fill once
waiting flag never cleared                     11            only busy entries wait, fill only
                                                             into a busy entry
write without a registered accept              11            fill only into a busy entry, entry
                                                             takes its fill once
entries take the permissions a cycle early     2 (errors,    none
                                               random)
entries decode the fill register's ID          11            entry takes its fill once
fill buffer row from ``l2_fill_id``            11            none
read data not inverted back                    11            none
compare with ``fill_valid`` for ``fill_live``  11            none
============================================== ============= ==================================

Every mutant fails runs on the bench's own checks, which are all that the
sign-off's Verilator runs see.

Gaps
----

- The layout was not rerun, so the setup and hold at the fill registers and
  at the macros' write pins are not measured. The fill registers are left
  free, since the pins, the macros and the anchored waiting flags that they
  feed are all at the east end. ``flow/l1d/anchors.tcl`` changed only in its
  comment.
- The fill registers clock in every cycle, 259 flops more than before, about
  0.2 mW at TT by the estimate of ``runs/port_enables.rst`` (0.8 fJ a flop and
  cycle), against the block's 145 mW. The L2's switching of ``l2_fill_data``
  between fills now reaches those flops. Neither was simulated for power.
- Gate-level simulation and equivalence were not run.
- ``make model`` was not run. The message model takes a fill as one step, and
  the pipeline model covers only the bank, so neither sees the fill's cycles.

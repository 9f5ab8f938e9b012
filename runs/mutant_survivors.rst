Surviving mutants of the top's sign-off
=======================================

The mutant check of the top (``signoff run signoff/l1d.toml --only mutants``)
passed its bars and left four survivors. Each one was applied by hand to a copy
of the RTL outside the repository, in the single bank instance that the
sign-off had mutated, and looked at in three ways:

- the project's bench on the copy (``make bench`` with ``BENCH_RTL`` pointing at
  it), from the zero start that ``make bench`` uses and from the all-ones start
  that the sign-off's mutant runs use (``+verilator+rand+reset+1``)
- a lockstep bench, which runs the real ``l1d`` and the mutant side by side on
  the same pins through all 11 runs and compares every output in every cycle,
  valid or not, along with the mutated bank's own pins and its line state
- for three of them, a proof with the formal tools on the bank units that hold
  the mutation, the real and the mutated copy side by side

The sign-off names survivors 94 and 100 by line only. Their sets were read from
its mutated netlist (``mutants/mutated.v`` of the run): the enable is the one
that compares ``c4_set`` with 23, and the lost reset is that of ``poison[30]``.

None of the four changes a value that the interface defines, so none of them
gets a new test, and the bench, ``BENCH_RUNS`` and the design descriptions are
unchanged. The reasons follow, one survivor at a time.

======== ======= =============================== ====================================================
Survivor Group   Place                           Result
======== ======= =============================== ====================================================
20       all     ``l1d_bank.sv:354``, bank 3     equivalent at the pins of ``l1d`` and of the bank
94       control ``l1d_bank_state.sv:45``,       equivalent, the extra write stores what the set holds
                 bank 3
100      control ``l1d_bank_state.sv:40``,       equivalent, a poison bit is read only while pending
                 bank 2
108      control ``l1d_bank_control.sv:213``,    shows only in ``rsp{p}_data`` while ``rsp{p}_valid``
                 bank 0                          is low, which the interface leaves undefined
======== ======= =============================== ====================================================

Survivor 20: tag compare always on
----------------------------------

The mutant ties ``c4_compare`` of ``u_bank3.u_lookup`` high, so ``hit`` can
also rise in C4 for installs, sweep steps, invalidate-all and empty slots. Every
use of ``hit`` in ``l1d_bank_control`` is qualified by ``c4_load`` or
``c4_store``: the data enables (``access_way_ok``), the load and store classes,
the poison of a store, the pseudo-LRU touch, ``next_response``,
``next_event`` and ``next_kind``. The sweep clears ways by ``number_match`` and
``parity_bad``, not by ``hit``. What is left is ``hit_way``, which reaches
two places:

- ``next_event_way`` and ``next_access_way``, whose C5 registers in
  ``l1d_bank_pipe`` are clocked through a gate that opens only for a load or a
  store
- ``data_row``, which the data macros read only with a chip enable, and an
  install takes its row from ``c4_way``

So the only pins that move are the data macros' row address in cycles with no
chip enable. This is the sign-off's "RAM pins while idle" case, which its
analysis did not finish on the top.

Survivor 94: state write of set 23 without an operation
-------------------------------------------------------

The mutant ties ``row_write`` high in the write enable of set 23 of
``u_bank3.u_state``. Set 23 is then also written in every cycle in which C4
holds no operation and ``c4_set`` is 23 (an invalidate-all in C4 still takes
priority). In such a cycle every change in ``l1d_bank_control`` is off, so the
next values equal the row registers, which hold the set that C3 read a cycle
before, with the C4 update of that cycle forwarded. The write is harmless if
that set is 23 as well, and it is:

- The C3 address register loads only when an operation enters C3, and the C4
  register loads only from C3 when C3 holds an operation. From the first
  operation after a reset on, ``c4_set`` therefore equals the ``c3_set`` of the
  cycle before, so the write stores the current contents of set 23.
- Before that first operation the two registers can disagree (an issue in the
  reset edge loads C3 but is dropped), but the bank's reset lasts three edges
  (``l1d_reset``), which clears every set and leaves zeros in the row
  registers. The write stores zeros into a set of zeros.

Survivor 100: poison of set 30 kept through reset
-------------------------------------------------

The mutant drops the reset of ``poison`` for set 30 of ``u_bank2.u_state``.
A poison bit is read only by the install decision, and only together with the
pending bit of the same sector (``install_write``). Reset clears the pending
bits, and a pending bit is set only by an allocation or a sector miss, which
clear the sector's poison bit in the same write (specification, section
Misses). Every other path copies poison bits, or ORs pending bits into them.
A poison bit left from before a reset is therefore never read while its sector
is pending.

Survivor 108: a bank response for a store hit
---------------------------------------------

The mutant ties ``c4_load`` high in ``next_response`` of ``u_bank0.u_control``,
so a store that hits a valid sector, written or denied, also raises the bank's
``rsp_valid`` and reloads its ``rsp_data`` with the data macros' output. At the
bank's pins that breaks the interface (``rsp_valid`` is a load hit response).
The top does not see it. ``l1d_response_xbar`` takes a bank's response only in
the slot that a load grant reserved five cycles before, and a bank slot holds
one operation, so the slot of a store is never reserved. What remains is the
bank's data register. A port loads it in the reserved slot of a load that
missed, with ``rsp{p}_valid`` low, and holds it until its next response.
``doc/interface.rst`` says that ``rsp{p}_data`` means something only in a cycle
with ``rsp{p}_valid`` high, and that between responses it holds whatever was
last loaded, which can be a bank's idle output, and must not be used. A bench
check there would turn an undefined value into a requirement, so there is no
test.

The project's own bench does catch this mutant, through the RTL assertion in
``l1d_response_xbar`` that a bank response lands only in its reserved slot:
8 of the 11 runs stop on it, with no scoreboard error. The sign-off reads the
mutated RTL without assertions, so there the mutant survives.

.. code-block:: text

   %Error: l1d_response_xbar.sv:309: Assertion failed in l1d_tb.dut.u_response_xbar.g_port[2]: 'assert' failed.
   bench: stores failed, see /tmp/mut_108/bench/verilator/stores.log
   3 passed, 8 failed

Evidence
--------

The hand mutations, each in the named instance only (through a parameter of
``l1d_bank`` set on that instance in ``l1d.sv``):

.. code-block:: text

   20   .c4_compare ((c4_load || (MUTANT == 20)) || c4_store)
   94   end else if ((row_write || (MUTANT == 94 && s == 23)) && (write_set == SET_W'(s))) begin
   100  if (!(MUTANT == 100 && s == 30)) poison[s] <= '0;
   108  assign next_response = (c4_load || (MUTANT == 108)) && sector_valid;

The lockstep bench counts the cycles in which the mutated logic acts (20:
``hit`` high with no load or store in C4; 94: the extra write of set 23; 100:
poison of set 30 differs from the real RTL; 108: a store hit on a valid
sector in C4). For survivor 108 its copy of the mutant has no assertions, as
in the sign-off, and in the other three no assertion fired. Every run ended
with ``BENCH PASS``, from both starts:

======== ========================== ===================== =================== =====================
Survivor Mutated logic acts         Pins of ``l1d``       Pins of the bank    Line state of the bank
======== ========================== ===================== =================== =====================
20       11 runs, 476 to 3,276      no difference         no difference       no difference
         cycles each
94       4 runs, 3 to 150 writes    no difference         no difference       no difference
         each
100      every cycle of every run   no difference         no difference       poison of set 30
         from the ones start, none                                            differs throughout
         from zeros
108      8 runs, 1 to 109 cycles    ``rsp{p}_data`` only, ``rsp_valid`` and   no difference
         each                       with ``rsp{p}_valid`` ``rsp_data``
                                    low
======== ========================== ===================== =================== =====================

For survivor 108, the port data differed in 21 to 43 cycles of three runs
(``conflicts``, ``stores`` and ``reset``), and ``rsp{p}_valid`` was low in every
one of them.

For survivor 100 the ones start reaches the case that matters. Set 30 held a
pending sector beside a stale poison bit in 66 to 367 cycles of four runs,
with 23 installs into the set, and no pin differed.

The proofs use the formal tools (PDR) on two copies of the bank units side by
side, one real and one mutated, with the same inputs. Registers start free
unless stated, reset is held for the first three edges, and every output of
the units that leaves the pair must agree from then on. The clock gates of
``l1d_bank_issue`` and ``l1d_bank_pipe`` are written as enables, which is what
a gate with ``scan_en`` low does.

======== ========================================================== ======== =========
Survivor Units, assumptions and checks                              Result   Time
======== ========================================================== ======== =========
100      state and decision (``l1d_bank_state``,                    proved   5 min 16 s
         ``l1d_bank_control``), every other input free, resets of
         any length
100      the same pair with the pending reset of set 30 lost        fails at 10 min
         instead, to show the check can fail                        step 3
94       issue and pipeline: from the first C4 operation after a    proved   3 s
         reset, ``c4_set`` equals the ``c3_set`` of the cycle
         before
94       the same without the first-operation condition             fails at 3 s
                                                                    step 3
94       state and decision, with the pipeline fact above, one      proved   9 min 31 s
         operation a slot, resets of three edges, ``hit`` only
         for a load or store and ``parity_bad`` only for a load,
         store or sweep (as ``l1d_bank_lookup`` gates them)
94       the same without the pipeline fact                         fails at 3 min 44 s
                                                                    step 7
20       pipeline, lookup, state and decision from a start of       proved   7 min 56 s
         zeros, with ``c4_compare`` tied high in the mutated copy;
         the C5 registers, data enables, write data, tag write and
         row registers must agree, and the data row too whenever a
         chip enable is set
20       the same with ``c4_read`` tied high as well, to show the   fails at 3 min 45 s
         check can fail                                             step 7
======== ========================================================== ======== =========

Without the one-operation assumption the state and decision proof of survivor
94 fails at step 8. Its trace puts an invalidate-all in the same C4 slot as a
load, and then as a sweep step, which the bank's input rule forbids.

Run times
---------

``make bench`` on the real RTL, with ``BENCH_JOBS=3``, at seed 1:

.. code-block:: text

   bench: 5 s of runs in Verilator
   11 passed, 0 failed

An earlier run on the same RTL took 4 s, and its build 1 min 31 s of wall
time. On the four mutant copies the runs took 3 to 5 s, with builds of about
1.5 min each. A lockstep build took 2 min 45 s, and its 11 runs about 10 s
from each start.

Not checked
-----------

- Survivor 108 has no proof. At the top its only trace is the undefined data
  between responses, and at the bank's pins it is not equivalent.
- ``scan_en`` high was not looked at. With every gate open, the C3 and C4 set
  registers can disagree once ``scan_en`` falls, and survivor 94 could then
  write a stale row. The chains hold shifted data at that point anyway, and
  sign-off holds ``scan_en`` low for functional checks (the ``[[inserted]]``
  entry of ``signoff/l1d.toml``).
- The lockstep bench and the proofs were scratch work outside the repository
  and are not kept.

Survivors of the bank's sign-off
--------------------------------

The mutant check of the partition (``signoff run signoff/l1d_bank.toml``) left
two survivors before the bench had its ``parity`` run, and leaves one (97)
with it; both are in the instance ``dut.u_bank0`` that its bench names. Each
was applied by hand to a copy of the RTL outside the repository and played on
the project's bench, from the zero start and from the all-ones start.

======== ======= ============================== =====================================================
Survivor Group   Place                          Result
======== ======= ============================== =====================================================
26       all     ``l1d_bank_lookup.sv:91``      caught since the bench's ``parity`` run (below)
97       control ``l1d_bank_pipe.sv:134``       equivalent at the bank's outputs, shows only on the
                                                data macros' write data while no write is enabled
======== ======= ============================== =====================================================

Survivor 26: tag parity error never handled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant ties ``!parity_good`` low in ``parity_bad``, so a bad macro entry
still matches nothing but its way keeps its valid bits. The specification
(section Tag parity errors) requires the bank to clear them in the same C4, so
that the next access to the line misses. The bench had no way to make an entry
bad, because the cold entries are never compared with a valid way.

A first bench run wrote the tag macro model's storage of bank 0 by its
hierarchical name and showed the mutant at the pins, but sign-off's design
check fails a bench that reaches inside the design ("12 places where the bench
reaches inside the design"), so it was not merged.

The fault now comes through the tag macro's own simulation model, which the
bench does not name. ``rtl/models/fakeram_32x46.v`` takes three plusargs
(``+fakeram_32x46_upset_match``, ``_mask`` and ``_bit``); with them, the first
read of each row whose stored word matches returns one bit inverted, and the
stored word stays as written. Without them the model reads and writes as
before. The bench's ``parity`` run is given them in the design descriptions
(``scripts/design_json.py``) and by ``make bench``, and fails without them. In
four sets of bank 0 it lets line A take each way in turn behind 0 to 3 filler
lines; line B's lookup then reads line A's entry with bit 0 inverted, and line
A must miss and read the L2.

The sign-off's mutated bank is read by Yosys with the generate loop unrolled,
and its mutant 26 cuts the clear of way 2 only (its valid bits ``[11:8]``), so
a run with line A in way 0 alone did not catch it; the four rounds do. Seen on
the sign-off's own mutant build (``mutants/bench0`` of
``signoff run signoff/l1d_bank.toml --only design,bench,coverage,mutants,gatesim,macros``,
rebuilt with the new bench, model and the sign-off's ``mutated.v``):

.. code-block:: text

   no mutant (+signoff_mutant=150), zero and all-ones start:  BENCH PASS
   mutant 26, zero and all-ones start:
     [322] ERROR round 1: line A hit after its way saw a parity error, expected a miss and an L2 read
     BENCH FAIL parity: 1 errors

The same sign-off run with the new bench then catches mutant 26
(``mutants.csv``: ``26,all,caught,"test=parity,..."``) and leaves survivor 97
alone. It passed design (the bench reaches nothing inside the design), macros
(11 of 11: the model, LEF and Liberty agree on pins), bench, coverage and
gatesim (24 of 24, the ``parity`` run included, on the synthesized and final
netlists from three random starts and all ones). ``make bench-sim`` and
``make four-state`` pass with the new model as well.

Survivor 97: C4 data register loaded every cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant ties ``c3_install`` high in the enable of ``u_c4_data_gate``, so
``c4_data``, ``c4_mask`` and ``c4_full`` load from C3 at every edge. The C4 data
is read in three places:

- the data macros' write data in C4, written only with ``data_we``
  (``c4_install``, or ``c4_store`` with ``c4_full``)
- ``c4_full`` in ``next_writeback``, only for a store
- the partial store merge in C5, written only with ``c5_writeback``

In the first two the operation was in C3 one cycle before, so both copies loaded
at that edge from the same ``c3_data``. For the merge, a partial store enters C3
at edge *a* and reaches C5 at edge *a* + 2, where the mutant reloads from
``c3_data``. That register changes at edge *a* + 1 only if a store issues or an
install is written then, and the same edge sets ``c3_store`` or
``c3_install`` (both have synchronous resets, so a reset at *a* + 1 also
removes the store from C4 and its writeback). In that case the design reloads
too, with the same value. Otherwise ``c3_data`` still holds the store's own
data, which is what the design kept. With ``scan_en`` high both gates are open.

What moves is the write data on the data macros' pins in cycles with no write
enable, the same kind of difference as survivor 20, so there is no test. On the
mutant copy every run passed, the unmerged parity run included, from the zero start and
from the all-ones start (12 passed, 0 failed each). No proof was run for this survivor, so the
argument above rests on reading the RTL and on the bench.

===========================
Zeolite-L1D protocol models
===========================

The miss, store and context rules of the cache are checked by two Murphi
models before and alongside the RTL. The message model
(``model/l1d_messages.m``) follows requests from the ports through the context
table, one bank, the event FIFO, the miss table and the L2, with each bank
operation taken as one atomic step. The pipeline model
(``model/l1d_bank_pipeline.m``) follows one bank clock by clock through C3, C4
and C5, with its state flops, allocation registers and tag macro contents read
and written in the stage that the specification gives them. Both are explicit
state models, so every interleaving of their small configurations is explored.

Running the models
==================

You need ``rumur`` (the Debian package of that name) and ``gcc``. From the
project root, ``make model`` generates each checker, compiles it with
``-O2 -mcx16`` and runs it with two threads under a limit of 300 s. It prints
one line for each run and exits non-zero when any run fails, times out or
prints no verdict. The generated sources, checkers and logs go to
``build/model/``, and a failing run leaves its counterexample trace in
``build/model/NAME.log``.

``model/check_model.sh`` runs one model with constants changed, which is how
the fixes below were checked against the rules as first written, for example::

   MODEL_BUILD=/tmp/model sh model/check_model.sh pipeline_f2 \
       model/l1d_bank_pipeline.m INSTALL_IN_EMPTY_SLOT=true

``MODEL_THREADS`` and ``MODEL_LIMIT`` change the thread count and time limit.
A run that must find a known fault sets ``MODEL_EXPECT`` to an extended regular
expression. Such a run passes only when the checker stops at a counterexample
whose failed check matches the expression. It fails when the checker finds no
error, finds another one or reaches the time limit.

.. list-table:: Runs of ``make model``
   :header-rows: 1
   :widths: 18 30 52

   * - Run
     - Model and constants
     - Purpose
   * - ``messages``
     - message model, as written
     - context table, recycling, sweeps, miss table, L2, ports
   * - ``pipeline``
     - pipeline model, as written
     - forwarding in C4, allocation, fills, partial stores, sweeps
   * - ``pipeline_parity``
     - pipeline model, ``NUMBERS=1 PARTIAL_STORES=false UPSETS=true
       PENDING_LIMIT=4``
     - tag entries with bad parity after reset and one parity error at any
       later time, up to four pending sectors
   * - ``pipeline_e1``
     - pipeline model, ``READ_UPSETS=true POISONED_WAYS_MATCH=true``
     - one-read parity errors under release 1.2's match rule, which must give
       the counterexample of fault E1
   * - ``pipeline_read_parity``
     - pipeline model, ``READ_UPSETS=true POISONED_WAYS_MATCH=false``
     - one-read parity errors under release 1.3's match rule
   * - ``pipeline_both_parity``
     - pipeline model, ``NUMBERS=1 UPSETS=true READ_UPSETS=true
       POISONED_WAYS_MATCH=false``
     - stored and one-read parity errors together under release 1.3's match
       rule, one line

Message model
=============

Two ports issue loads, stores and control packets. Port 0 runs global IDs 0
and 2 and holds up to two requests, and port 1 runs global ID 1 and holds one.
Port 0 also sends invalidate-all and invalidate-one-space (IDs 0 and 1). The
three IDs share two local numbers, so recycling happens. The L2 gives fixed
permissions: ID 0 may read and write, ID 1 may only read and ID 2 may only
write, which covers a denied store hit and a miss without read permission (S5).

Each request is translated at its port head (a free number is taken, or the
least recently used number is recycled), queued in the bank in port order and
issued to the bank as one step. The bank has one set with two ways of two
sectors, two allocation registers and the PLRU bit. Its events pass an event
FIFO of two entries to the L2 in order. A read takes one of two miss-table
entries when the L2 accepts it, and the L2 answers reads in any order, with or
without an error. A miss entry then sends its response and its install in
either order and is freed when both are done. A store is acknowledged when the
L2 takes it (S3), and a denied store when its event leaves the FIFO. A recycle
or invalidate waits until its number's in-flight count is zero, then sweeps the
set and maps the number or acknowledges the packet.

Data is not modeled as values. Each copy of a sector (a cached sector or a
fill that the L2 has read) carries the global ID and address it belongs to and
a flag that is cleared when a later store to that address is issued in the
bank. A read that the L2 takes while a store behind it in the FIFO is still
waiting starts with the flag cleared. A load hit must find the flag set, so it
returns data no older than any store issued before it in the bank, from any
port. This includes the stores of its own port, which reach the bank first
because each port's queue is in order.

The model checks the following after every step, or where the message arrives:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Fails when
   * - ``one way holds one line``
     - a valid sector holds data of another address, or of a global ID other
       than the one its way's number belongs to (R1, R3)
   * - ``no tag twice in a set``
     - two ways with a valid or pending sector have the same tag and number
       (R2)
   * - ``cached data is the latest``, load and install asserts
     - a valid sector, a load hit or an installed fill holds data that a store
       issued earlier has superseded
   * - load response asserts
     - a load gets another space's or address's data, data without read
       permission, or a permission fault on a readable line (S5)
   * - ``L2 request carries another space's gid``
     - the ID the top reads for an event's number is not the requester's (S3)
   * - sweep asserts
     - a number is mapped again with a valid or pending sector, a live
       allocation register or a non-zero in-flight count (R3)
   * - ``in-flight count matches``
     - the count differs from the requests and fills that hold the number
   * - ``pending exactly while its install read is out``, ``live allocation
       register has exactly one primary read``, ``every waiting request has
       exactly one answer on its way``
     - a pending sector, allocation register or waiting request has no
       message that will release it (a leak), or has two (R6, S2)
   * - unexpected-message asserts
     - a response, acknowledgement, install, primary fill or ``sweep_done``
       arrives where nothing waits for it
   * - deadlock (rumur, stuttering)
     - no rule can change the state

Pipeline model
==============

The environment stands for the top. In every cycle it issues one op to the
bank: a load or a store (full, or partial to the low half of the sector) of
either line to either sector, a fill install for any outstanding install read
(with or without an L2 error), invalidate-all, or nothing. In an empty slot the
bank issues the sweep step that is due. A forced step is the same op in a slot
that the top keeps free, so it needs no rule of its own. A sweep of either
number can start in any cycle with no sweep running, and requests of that
number are held until its ``sweep_done``. The environment does not wait for the
number's reads to drain, which is stricter than the top. After a partial store
the environment issues nothing for one cycle.

Each cycle the model retires the C5 write-back of a partial store, runs the op
in C4 against the state flops (valid, pending and poison for each sector, the
PLRU bit, two allocation registers) and the tag entries registered in C3, and
then runs C3 for the incoming op: a primary fill writes its way's tag entry,
and any other op registers both entries. The data array may be used once a
cycle, so a C4 access in the cycle of a write-back fails. Install reads go to
the environment at the end of their C4 and may be installed from the next
cycle on.

The two lines share one virtual tag and differ in their local number, so a
sweep removes one of them and the number compare is exercised. Each sector
holds two bytes, and each copy carries a latest flag for each byte as in the
message model. A sweep's ``sweep_done`` marks every outstanding read of its
number as belonging to the earlier space, and such data must never be hit.

Tag parity errors are modeled in two forms. With ``UPSETS`` the tag entries
may have bad parity after reset, and one entry can take a soft error at any
later time. Such an error stays in the entry until the next primary fill of
its way rewrites it. With ``READ_UPSETS`` a good entry can be read with bad
parity while the stored entry stays good. The error is put into the entry
registered in C3, so only the op then in C4 sees it. It can strike a load, a
store or a sweep step, on either way and any number of times in a run.

Besides the checks of the message model that apply to one bank (``one way
holds one line``, ``no tag twice in a set``, ``cached data is the latest``,
the load hit asserts and the leak invariants), the pipeline model checks:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Fails when
   * - ``install to a sector that is not pending``, ``fill installs data
       older than a store it missed``
     - a fill installs where no read waits, or installs into a sector that a
       store should have poisoned (R1)
   * - ``primary fill frees a free allocation register``, ``... another way's
       register``
     - a primary fill does not free exactly its own register (R6)
   * - ``two ways hit one line``
     - a load or store in C4 matches the line in more than one way (R2)
   * - ``no two allocation registers hold one way``, ``allocation register
       holds a pending way``
     - two registers stand for one way, or a register outlives its way's
       pending sector
   * - ``no line filled for a number's earlier space``, load hit assert
     - a fill read before a sweep becomes valid after it (R3)
   * - ``two data array accesses in one cycle``
     - an op uses the data macros in the cycle of a write-back

Results
=======

Measured with ``make model`` from the project root, two threads, on the shared
build machine with other work running. The whole target took 7 min 6 s,
compilation included:

.. list-table::
   :header-rows: 1
   :widths: 25 20 15 40

   * - Run
     - States
     - Time
     - Verdict
   * - ``messages``
     - 2,076,461
     - 142 s
     - no error
   * - ``pipeline``
     - 596,260
     - 82 s
     - no error
   * - ``pipeline_parity``
     - 92,120
     - 10 s
     - no error
   * - ``pipeline_e1``
     - 19,548
     - 1 s
     - expected counterexample, ``no tag twice in a set``
   * - ``pipeline_read_parity``
     - 907,799
     - 89 s
     - no error
   * - ``pipeline_both_parity``
     - 215,970
     - 15 s
     - no error

Three counterexamples showed faults in the rules as first written. Each is
kept in the models as a constant, so that you can see it fail again. The state
counts at a failure vary a little from run to run with two threads:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Row
     - Fault and fix
     - Run that fails with the first rule
   * - M1
     - An allocation register with zero permissions hid a sector that a
       non-primary fill had made valid, so a hit got a permission fault and a
       permitted store was denied. Every fill now copies its permissions into
       the live register of its way.
     - ``messages`` with ``ALLOC_TAKES_PERM=false ADDRS=2 REQUESTS=2``:
       permission fault on a readable line (31,826 states). ``pipeline`` with
       ``ALLOC_TAKES_PERM=false``: the same (14,376 states).
   * - M2
     - A fill install could take the slot left empty after a partial store,
       and its data write fell in the cycle of the write-back. Nothing is
       issued to a bank in that slot.
     - ``pipeline`` with ``INSTALL_IN_EMPTY_SLOT=true``: two data array
       accesses in one cycle (15,873 states).
   * - M3
     - After a parity error cleared a way, a non-primary fill to it rewrote
       its tag entry while a new allocation held the same line in another
       way. Only a primary fill writes the tag entry.
     - ``pipeline_parity`` with ``SECTOR_FILL_WRITES_TAG=true``: no tag twice
       in a set (3,876 states). A scratch copy that asserts at lookup, with
       three pending sectors, found two matching ways for one load after
       1,825,837 states.

Each counterexample is written up as a directed case, ``tests/cases/model_*.txt``.
To see that the other checks can fail, rules were broken in scratch copies
outside the repository, run with one thread and at most two requests in flight
or two pending sectors:

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Broken rule
     - Check that failed
     - States
   * - message model: in-flight count ends at the miss response
     - pending sector of a drained number
     - 9,092
   * - message model: store acknowledged when the bank issues it
     - L2 request carries another space's gid
     - 25,525
   * - pipeline model: install ignores poison
     - fill installs data older than a store it missed
     - 1,529
   * - pipeline model: victim chosen without the pending test
     - allocation register already holds the victim way
     - 14,536

One-read parity errors
======================

Fault E1 comes from a parity error that the ``pipeline_parity`` run cannot
reach: one read of a tag entry returns bad parity while the entry itself stays
good. Under release 1.2's rule a way matches while it has a valid or pending
sector, poisoned or not. A way whose entry reads with bad parity is cleared
and its pending sectors are poisoned, but they stay pending, so the way stays
active while its stored entry still holds the line. A tag miss in that access
allocates another way for the same line. Once the first way's entry reads good
again, the line matches in two ways, the hit vector has two bits set and the
encoded hit way can be wrong.

Under release 1.3's rule a way matches only when its effective tag equals the
request and the way holds a valid sector or a pending sector that is not
poisoned. The parity clear, victim choice and install are as in release 1.2. A
poisoned pending sector still keeps its way out of victim choice, and its fill
clears pending and poison without writing data. ``POISONED_WAYS_MATCH=true``
gives release 1.2's rule and is the default, so the ``messages``,
``pipeline`` and ``pipeline_parity`` runs keep their behaviour and state counts.

The ``pipeline_e1`` run stops at ``no tag twice in a set``. Its shortest trace,
found with one thread, has five cycles. A load of sector 0 misses and allocates
way 1, a load of sector 1 is a sector miss through way 1's allocation register,
and the primary fill writes way 1's tag entry. The next load of sector 0 reads
way 1's entry with bad parity, so way 1 is cleared but keeps its pending sector
1, and way 0 is allocated for the same line. The check fails at the end of that
cycle, because way 0's allocation register and way 1's good entry now hold the
same tag and number.

Release 1.3's rule lets a line be allocated while an earlier allocation of it
is still live, also without any parity error. A store to the only pending
sector of a freshly allocated way poisons it, so the way stops matching and
the next load of that line allocates the other way. Invalidate-all does the
same to every pending way. Two install reads of one sector are then
outstanding for two ways, which the miss table allows because its entries are
kept by ID. The check ``no tag twice in a set`` therefore compares only ways
that can match (a valid sector or a pending sector that is not poisoned). With
the check written over every way with a valid or pending sector, release
1.3's rule failed it after 1,477 states (one thread) with this trace:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Effect
   * - 1
     - A load of line A, sector 0 enters C3.
   * - 2
     - The load misses and allocates way 1 (allocation register 0, primary
       read). A full store to A, sector 0 enters C3.
   * - 3
     - The store matches way 1 through its register and poisons the pending
       sector. A load of A, sector 0 enters C3.
   * - 4
     - Way 1 holds only a poisoned pending sector, so the load misses and
       allocates way 0 (register 1). Both registers hold A.

Such a way can never hold its line again. It gets a valid sector only from an
install into a pending sector that is not poisoned, and a new pending sector
only from a sector miss, which needs a match, or from an allocation, which
needs a way with no pending sector and replaces the tag. Its poisoned fills
write nothing, and its primary fill writes the tag into an empty way. No wrong
response or install follows, so the check was restated and the rule is not at
fault. The checks on data are unchanged, because they only look at valid
sectors and at installs, and the new assert ``two ways hit one line`` checks
every lookup in C4 directly.

The ``pipeline_read_parity`` and ``pipeline_both_parity`` runs find no error.
Further runs with ``check_model.sh`` and two threads checked release 1.3's
rule at other sizes:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Constants
     - Result
   * - ``POISONED_WAYS_MATCH=false``
     - no error, 612,624 states, 67 s
   * - ``NUMBERS=1 UPSETS=true PENDING_LIMIT=4 READ_UPSETS=true``
     - no error, 2,477,706 states, 264 s
   * - ``NUMBERS=1 PARTIAL_STORES=false UPSETS=true PENDING_LIMIT=4
       READ_UPSETS=true``
     - no error, 738,790 states, 83 s
   * - ``UPSETS=true READ_UPSETS=true``
     - no verdict within 300 s

What the models leave out
=========================

The sizes are cut to keep each model under five minutes. These limits apply:

- The ``messages`` run has one address in each space, so both ways compete for
  one line in two numbers, and at most three requests are in flight. Two
  sectors of one line (``ADDRS=2``) take more than five minutes; a run of
  2.69 million states with two requests found no error before it was stopped.
  The pipeline model covers the sector rules.
- The ``pipeline`` run allows at most two pending sectors at a time. Parity
  errors are only in the pipeline model. ``pipeline_parity`` has stored errors
  with one line, full stores and four pending sectors. ``pipeline_read_parity``
  has read errors with two lines and two pending sectors.
  ``pipeline_both_parity`` has both with one line and two pending sectors.
  With three pending sectors and good parity a run explored 2.4 million
  states before the 290 s limit, and with three pending sectors and parity
  errors a run was stopped after 8.36 million states and 900 s. Neither found
  an error in the part it explored. Runs with both forms of error and two
  lines did not finish in 300 s (section One-read parity errors).
- ``pipeline_parity`` keeps release 1.2's match rule, so release 1.3's rule
  with stored errors alone is checked only as part of the runs that add read
  errors.
- A parity error is bad parity. A read that returns a wrong tag with good
  parity (an even number of flipped bits in one parity group) is not
  modeled, because the bank cannot detect it.
- One bank and one set, so a sweep is one step and ``sweep_done`` comes from
  one bank. The four banks and their separate sweeps are not modeled.
- No reset, so R5 and stray fills are not covered.
- The top's cycle timing is not in the message model: response slots (R4), the
  five cycles between a grant and its event (Q1), acknowledgement slots (Q5),
  invalidate-all against installs (Q6), forced steps against installs (Q9)
  and fill buffer read timing (Q12). The bench covers these.
- The message model releases a load hit's count in the bank and a denied
  store's data slot at the FIFO head by construction, so it could not find Q2
  or Q4.
- Livelock is not checked. The deadlock check finds states in which nothing
  can move. rumur's liveness proof did not finish in time at these sizes (after
  782,000 states it proved about 300 states a second), so leaks are checked by
  the invariants that give every held resource exactly one message that
  releases it. A number recycled again before its waiting request is served
  (Q14) is outside what the models check.
- Control packets on ports 1 to 3, opcode 3 and the sweep interval command are
  not modeled.
- Data is the latest flag, not values. The L2 takes all requests in one
  order, while the real L2 only keeps the order per address, so reorderings
  across addresses are not explored.

Decisions made in the models
============================

- A way whose allocation register is live is not checked for parity, because
  the register replaces its tag entry (Q13).
- A read error is only put on a way with a valid or pending sector and no
  live allocation register, under either match rule. On any other way bad parity changes nothing in
  C4, and leaving those ways out keeps the state count down.
- A permission-fault load hit leaves the PLRU bit alone, since such a hit
  changes no state.
- The sweep counter moves on when its step is issued, so two idle slots never
  carry the same set.
- Tag entry fields that no op can read (a way's permissions with no valid
  sector, and the whole entry while an allocation register stands for it) are
  dropped from the message model's state. The tag and number of an empty way
  are kept, so a stale entry can still match if the rule of S1 were lost.
- Event order is held by construction: one FIFO in the message model and an
  in-order pipeline in the pipeline model. A stamp check of the order tripled
  the message model's states without any way to fail, and was removed.

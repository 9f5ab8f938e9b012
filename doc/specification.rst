=========================
Zeolite-L1D specification
=========================

The design
==========

Zeolite-L1D is the level-one data cache of one GPU shader core. It holds 64 KB,
serves four load/store ports that can each receive one 32-byte sector a cycle,
and reaches the L2 through one request port and one fill port. Peak throughput
is four sectors a cycle, which is 134 GB/s at 1.05 GHz. The technology is ASAP7.

The cache is virtually tagged. A tag does not hold the 16-bit global
address-space ID of its line but a 4-bit local number, and a context table in
the top maps up to 16 global IDs onto the 16 local numbers. The cache is
write-through with no write allocate. Every store goes to the L2, and a store
updates a line only where the cache already holds it.

The block is built from two levels. The bank partition ``l1d_bank`` holds a
quarter of the lines, 16 KB in 4 ways of 32 sets with 128-byte lines of four
sectors. It is hardened once and placed four times as ``u_bank0`` to
``u_bank3``. The top ``l1d`` holds the ports, the request and response
crossbars, the context table, the miss table and fill buffer, the L2 interface
and the control logic. The four partitions stand in a row along the north edge
of a strip, and the top runs along its south edge in a band called the spine.

Each bank runs at most one operation a cycle through a fixed pipeline, and the
top chooses that operation in every cycle. The top therefore knows the content
of every bank queue exactly, and no credit, back-pressure or replay path runs
from a bank to the top. The ports, encodings and outcomes that you can observe
are given in the interface document.

Address map
===========

A request carries a 49-bit virtual byte address. The cache splits it as
follows.

============== ============ ============================================
Field          Address bits Use
============== ============ ============================================
Byte in sector [4:0]        ignored by the cache, which moves whole sectors
Sector in line [6:5]        one of four 32-byte sectors
Bank           [8:7]        selects ``u_bank0`` to ``u_bank3``
Set in bank    [13:9]       one of 32 sets
Tag            [48:14]      35 bits, stored in the tag entry
============== ============ ============================================

Tag entry
=========

A tag entry is 46 bits wide and fills one row of a ``fakeram_32x46`` macro.
Each way of a bank has its own tag macro, and the row is the set.

======= ============================================
Bits    Field
======= ============================================
[34:0]  tag, address bits [48:14]
[38:35] local number
[39]    read permission
[40]    write permission
[45:41] even parity over the groups in the next table
======= ============================================

=========== ==============
Parity bit  Covers entry bits
=========== ==============
[41]        [8:0]
[42]        [16:9]
[43]        [24:17]
[44]        [32:25]
[45]        [40:33]
=========== ==============

Each parity bit makes its group, itself included, hold an even number of ones.
The line state is not in the entry. Valid, pending and poison bits for every
sector and three pseudo-LRU bits for every set are kept in flops.

Memories
========

The block contains 52 macros. Every macro sits behind a wrapper of the
project, and the simulation and sign-off use the project's own behavioral
models of them, with the module and pin names of the LEF.

======================= ================ ===== ============================ ==================
Macro                   Size (um)        Count Where and use                Wrapper
======================= ================ ===== ============================ ==================
``fakeram_256x64``      16.72 x 42.00    32    data, eight in each bank     ``l1d_data_ram``
``fakeram_32x46``       6.08 x 11.20     16    tags, four in each bank      ``l1d_tag_ram``
``fakeregfile_64x64``   8.36 x 28.00     4     fill buffer, in the top      ``l1d_fill_ram``
======================= ================ ===== ============================ ==================

The single-port RAMs register their read data on the clock edge and hold it
until the next read. The register file has separate read and write clocks, both
connected to ``clk``, a bit write mask, and returns the old contents when a row
is read and written in the same cycle. The 256x128 data macro of the earlier
release is withdrawn. The build fails if any netlist, database or library list
contains it.

A bank's data array is eight ``fakeram_256x64`` macros, four wide and two deep.
Slice *s* (0 to 3) holds bytes 8s to 8s+7 of every sector, and half *h* (0 or 1)
is the depth. A sector has the 9-bit index {set, way, sector}. Its half is
way[1] and its row is {set[4:0], way[0], sector[1:0]}, so one sector is one row
in the four slices of one half.

The fill buffer is four ``fakeregfile_64x64`` macros side by side, one 64-bit
slice each, and holds 64 sectors. Its row is the L2 read ID. A fill is taken
into registers at the pins as it is accepted and written into the fill buffer
from them in the next cycle (section Fill write). A row is read no earlier than
the third cycle after its write, so the register file never has to return a row
that it writes in the same cycle. Both clocks of each register file are gated
(section Clock gating). The read data holds between reads and is used in the
next cycle without a staging register. The macros hold every sector
inverted, because the fill data register has only inverted outputs and drives
them directly. The read inverts the data back. The inversion saves an
inverter on each of the 256 data bits, and it was made only to keep the top
under its old ceiling of 32,000 cells (section Size).

Load hit pipeline
=================

============ ============= ============================================= ===========================================
Cycle        Place         Work                                          Register at the end of the cycle
============ ============= ============================================= ===========================================
C0           top, port     pins, global ID compare                       port skid buffer (two entries)
C1           top           translate the global ID, decode the bank,     port request buses, per-bank command
                           update the queue model, choose each bank's    registers, write-data and install bus
                           operation                                     register
C2           spine         transport to the bank                         bank input register, queue writes
C3           bank          tag macros read the set (a primary fill       tag macro outputs, state of the set
                           install writes its tag entry instead), read
                           the state flops of the set
C4           bank          compare, parity, number, permission, update   data macro outputs, state flops
                           the state, select the way, data macro read
                           or write
C5           bank          depth multiplexer of the two halves, partial  bank response register, event register
                           store merge and write-back
C6           spine, top    transport, response multiplexer of each port  port response register
============ ============= ============================================= ===========================================

A load hit takes exactly 6 cycles from the port register (end of C0) to the
port response register (end of C6) when nothing stands in its way. The
testbench measures it on the RTL and on every netlist. The bank input register
holds the operation that the top issued, which is either the head of a port's
queue, the port's request bus directly (a bypass), a fill install, a forced
sweep step or an invalidate-all.

The line state of a set is read in C3 into a register for C4 and written at the
end of C4. This covers the valid, pending and poison bits and the pseudo-LRU
bits. When the operation in C4 writes the set that C3 reads, its new state is
forwarded into that register. Each operation's C4 follows the C4 of the
operation before it by one cycle, so every operation sees the updates of every
earlier one. The allocation registers are read and written in C4.

A store with a partial byte mask that hits reads the sector in C4, merges the
new bytes in C5 and writes the sector back in C5. Nothing is issued to the bank
in the cycle after a partial store, not even a fill install, because the
write-back uses the data macros in the cycle in which that operation would use
them. Only the bank's own sweep step, which touches no data macro, can take
that slot. A store whose mask is all ones writes in C4 and needs no empty slot.

Units
=====

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``l1d_port_in``
     - Two-entry skid buffer of one request port with a registered ready, and
       the compare of the arriving global ID with the context table. Four
       instances.
   * - ``l1d_context``
     - Context table of 16 entries (global ID, mapped flag, age order,
       in-flight count), mapping, recycling and the drain of a number.
   * - ``l1d_request_xbar``
     - Queue model, choice of each bank's operation, the queued store of each
       port, request buses, bank commands, the write-data and install bus, and
       the flush that a drain waits for.
   * - ``l1d_store_buffer``
     - Store-data slots and store acknowledgement entries, two of each for
       every port.
   * - ``l1d_response_xbar``
     - Response multiplexer of each port over the four banks and the top's own
       responses, the choice of acknowledgements and the block of load grants
       after a long wait.
   * - ``l1d_miss_table``
     - 64 entries, one for each outstanding L2 read. The entry number is the L2
       read ID and the fill buffer row. Launches responses and installs.
   * - ``l1d_fill_buffer``
     - Four ``l1d_fill_ram`` wrappers.
   * - ``l1d_l2_if``
     - One ``l1d_event_fifo`` for each bank, a round-robin merge into the L2
       request port, the release of store-data slots and the fill input.
   * - ``l1d_control``
     - Control packets, refusals, the sweep scheduler and the sweep interval
       register.
   * - ``l1d_reset``
     - Reset pipeline to the top logic and to each bank.
   * - ``l1d_clock_mux``
     - Clock root multiplexer between ``clk`` and ``scan_clk``.
   * - ``l1d_clock_gate``
     - Wrapper of the integrated clock gate ``ICGx1_ASAP7_75t_R``.

The scan chains pass through the top to the partitions and have no module of
their own.

Bank
----

A bank contains these units:

- four request queues, one for each source port, and the issue multiplexer
  that loads the bank input register
- the tag array of four ``l1d_tag_ram``, one for each way
- compare and way select, with four allocation registers
- the state flops (valid, pending and poison for 512 sectors, three
  pseudo-LRU bits for each of 32 sets)
- the data array of eight ``l1d_data_ram`` with the depth multiplexer and the
  partial store merge
- the sweep engine
- the response register and the event register

Request scheduling
==================

The bank queues
---------------

Each bank has one queue for each source port, four in all, each
``QUEUE_DEPTH`` entries deep. ``QUEUE_DEPTH`` is 8 in ``l1d_pkg``, which both
levels read. An entry holds the store flag, the response tag, the address tag,
set, sector and local number of a request. Store data is not queued. The top
keeps one counter for each queue, 16 in all, that follows the bank exactly,
since the bank writes and pops its queues only when the top tells it to.

The requirements plan a depth of 4 and accept 2 to 8, with a first estimate
of about 24,000 cells for a partition. At synthesis the partition is 12,284
cells at depth 4 (commit cf88cc6) and 14,561 cells at depth 8 (section Size).
Depth 8 is the nearest that estimate, and the partition's width is set by its
data macro row at either depth (section Partition width). The deeper queue
therefore costs no length of the strip, and it gives the most room that the
requirements accept for requests that meet a busy bank.

In C1 each port's skid buffer head is a candidate, and its bank is address bits
[8:7]. The head leaves the port, and the port's request bus register is written
with it, when its global ID has been translated to a local number that is not
blocked and the port's queue in that bank has room. A store needs more (section
Store path). A load whose queue is empty can be granted straight from the bus
in the same cycle (a bypass). Every other request that leaves is written into
its queue (``req_enq``).

The room of each queue is registered. A request can enter a queue that was
full in the cycle after the pop that made room, not in the cycle of the pop.

A request that meets a busy bank therefore waits in the bank's queue for its
port, and the port's later requests go on to other banks. The sustained rate
under bank conflicts rises with ``QUEUE_DEPTH``, while the peak rate does not
depend on it.

This replaces the single request FIFO of each bank in the earlier plan. That
FIFO received at most one request a cycle, so loads from several ports to one
bank waited at the ports and blocked the requests behind them, and a deeper
FIFO could not raise the sustained rate (design review, row S4). The change
puts four request buses on the spine, each broadcast to all four banks, instead
of one bus for each bank.

Choosing each bank's operation
------------------------------

In every cycle each bank receives at most one of these operations, in this
order of priority:

1. an invalidate-all
2. a forced sweep step that is due
3. a fill install
4. a port request

While an invalidate-all is pending, no port request is granted in any bank
and every install that reaches its slot is cancelled. The invalidate-all
issues in all four banks in the first cycle in which no bank has the empty
slot after a partial store.

A forced sweep step takes its bank's slot whenever the sweep scheduler asks
for one, except in the empty slot after a partial store. An install that meets
a due forced step is cancelled.

A fill install claims its bank's slot three cycles ahead. A partial store to
that bank is held back in the cycle before, so the install never meets the
empty slot. An install is also cancelled when a store lost the write-data bus
to an install in the cycle before (see Bounds). The miss table launches a
cancelled install again.

A port request is granted only when all of these hold:

- The slot is not the empty slot after a partial store in this bank, and no
  invalidate-all, forced step or install takes it.
- The bank's event FIFO has room (section Misses, L2 and the fill buffer).
- For a load, the port is not blocked by a top response that has waited
  (section Responses), and the port has no other load granted in this cycle,
  so its response slot 5 cycles later is its own.
- For a store, no install and no other store uses the write-data and install
  bus in this cycle in any bank, and the store is the head of its queue.

Each port picks one bank among those that could take one of its loads in this
cycle (a queued head or the bypass candidate), round-robin from the bank after
its last load grant. Each bank grants one port among those that pick it,
round-robin. Stores take the write-data bus one a cycle, round-robin among the
ports.

Bounds
------

The priorities above give these bounds.

- A queued load that stays ready is granted after at most three grants of its
  port at other banks and three grants of its bank to other ports, counting
  cycles in which the bank is open.
- A store that loses the write-data bus or its bank's slot to an install gets
  them in the next cycle. That install is cancelled and launched again.
- The fill buffer has one read port. The miss table launches one entry a
  cycle, and each launch serves both the entry's response and its install. It
  chooses groups of eight entries round-robin and the entries within a group
  round-robin, so an entry that stays ready is launched within 64 launches.
- A forced sweep step that is due goes ahead of any install, so a stream of
  installs cannot stretch a sweep.
- A new global ID that waits at its port head is taken up after at most three
  take-ups of other ports' new IDs. With all 16 numbers mapped and the three
  other ports presenting new IDs back to back, each take-up is one recycle
  (50 cycles with the L2 answering in two), and the waiting load was answered
  at most 217 cycles after it was accepted (``test=recycle``, seed 1).
- An invalidate-all waits at most for the empty slots after partial stores
  that were already issued. In the testbench's control run, with no other
  traffic, it was acknowledged 4 cycles after the packet's port register
  (``test=control``, seed 1, commit 41c5367).

Store path
----------

Each port owns two store-data slots, eight in all. In every cycle in which the
port is ready, its first free slot takes the data and byte mask from the
port's pins. The slot becomes busy only if the port accepts a store in that
cycle, so what it took without a store is never read and is overwritten later.
A ready port always has a free slot, since ready is low while both are busy.
The skid buffer holds no store data.

``req{p}_ready`` is low from the cycle after a store is accepted until that
store has left the port, and while both of the port's slots are busy. A port
therefore holds at most one store in its skid buffer. Loads use both skid
entries, and a port with no store outstanding keeps ready high.

At most one store of a port is in the bank queues. A store leaves its port only
when the port has a free acknowledgement entry, two of which each port owns.
The entry is written with the request tag and local number as the store
leaves. Stores never bypass their queue. A store issues from the head of its
queue, and its data goes from the slot onto the write-data bus. Its slot and
entry numbers follow it to its bank event, five cycles after the issue, and
travel in the event's tag field.

The slot is released in the cycle after the L2 accepts the store, or when the
store's denied event reaches the head of its event FIFO. The acknowledgement
entry is marked done at the same moment, with status OK or permission fault,
and is freed when the acknowledgement is launched. A slot or entry is therefore
never held by a store that has finished, and no acknowledgement is lost while
the port's response slots are taken. A store that goes to the L2 holds its
slot and entry for one cycle after the transfer, because the accept is
registered at the pins (section L2 request queue).

A port holds at most two stores between acceptance and the release of their
slots. One port can sustain about 0.17 stores a cycle when the L2 takes every
request (two slots over a round trip of twelve cycles from acceptance to the
release). A port with two stores held by a stalled L2 accepts nothing, loads
included, until the L2 has taken one of them and its slot has been released.

Order
-----

The requests of one port to one bank issue in the order in which they were
accepted, so the order of one port's requests to one address is kept. A load
that follows a store on the same port sees the store. Requests of one port to
different banks, and requests of different ports, are not ordered against each
other.

Responses
=========

A load that hits returns its response from the bank, and it lands in the port's
response register exactly 5 cycles after its grant in C1. The top follows each
load grant for those 5 cycles, so the response multiplexer of each port is set
from the grant history and only the data crosses it late. The top sends the
other responses itself: miss data from the fill buffer, store acknowledgements
and control acknowledgements. A top response takes the port's response register
in a cycle with no load grant for that port 5 cycles before.

- A miss response is placed three cycles ahead, an acknowledgement one cycle
  ahead.
- Once an acknowledgement has lost its slot to a miss response, the miss table
  launches no new response for that port until an acknowledgement has gone, so
  at most three miss responses go ahead of it.
- The port's two store acknowledgements are taken round-robin, and a store
  acknowledgement and a control acknowledgement alternate when both wait.
- Once a top response has waited 4 cycles, it blocks the load grants of its
  port in C1, so a slot 5 cycles later is free for it. A stream of hits on one
  port therefore cannot hold back a top response on that port.

Every request gets exactly one response on its own port, with its own tag.
Responses on one port can come in any order, since loads that hit overtake
earlier misses.

The port's response data register is loaded in the response slot of every
load grant, also when the load missed, in which case it takes the bank's idle
outputs and the valid bit stays low. Response data therefore means something
only while the response is valid. It is zero then for stores, control
packets, permission faults and L2 errors.

Bank operations
===============

Lookup
------

Way *w* of the set matches a request when its effective tag equals the
request's {tag, local number} and the way has at least one valid or pending
sector. From release 1.3 a pending sector counts here only if it is not
poisoned (design review, row E1): a way that holds only poisoned pending
sectors holds no line, since those sectors' fills install nothing. Such a way
still counts as pending when a victim is chosen. The effective tag of a way is the tag in its allocation register when
one is live for that set and way, and otherwise the macro entry, provided that
its parity is good. An allocation register replaces its way's macro entry,
its permissions included, so the old tag in the macro cannot match after the
way has been given to a new line.

Note that the tag macros hold unknown contents after power-up. A way with no
valid or pending sector never matches, so these contents have no effect.

Misses
------

A tag miss (no way matches) allocates a way. The victim is chosen by
pseudo-LRU among the ways that have no pending sector. The bank clears the
victim's valid bits, sets the sector's pending bit, clears its poison bit and
loads a free allocation register with {set, way, tag, local number,
permissions = 0}. The event is a read with install, marked primary, with the
allocation register's number. If every way of the set has a pending sector, or
no allocation register is free, the event is a read without install and the
state is not changed.

A sector miss (a way matches but the sector is neither valid nor pending) sets
the sector's pending bit in the matching way and clears its poison bit. The
event is a read with install, not primary, for that way. Only a tag miss
allocates a way.

A secondary miss (a way matches and the sector is pending) sends a read without
install. It is answered by its own fill.

A hit that is not refused for lack of permission, and an allocation, point the
set's pseudo-LRU bits away from that way. A bank operation produces at most
one event, so a bank produces at most one event a cycle.

Load hits and permissions
-------------------------

A load hit (a way matches and the sector is valid) on a line with read
permission returns the sector with status OK. A load hit on a line without read
permission returns status permission fault with zero data and changes no state.

A line takes the permissions of its primary fill, which writes them into the
tag entry. Until then the allocation register stands for the line. It starts
with no permissions, and every fill of that way, primary or not, with or
without an L2 error, copies its permissions into it. A sector that a
non-primary fill made valid before the primary fill arrived can therefore be
read and written with the permissions of that fill (design review, row Q3).
An L2 error fill carries the permissions that the L2 delivered with it.

Stores
------

A store never allocates. A store that hits a valid sector of a line with write
permission writes the data array and sends a store to the L2. A store that
hits a valid sector of a line without write permission writes nothing, sends
nothing to the L2, and is acknowledged with status permission fault when its
event reaches the head of the bank's event FIFO. A store to a pending sector
sets its poison bit, writes nothing, and goes to the L2, because the fill that
is on its way holds data from before the store. A store that misses goes to the
L2 and changes no state.

The cache checks write permission only on sectors that it holds. A store that
misses, or that meets a pending sector, is always sent, and the L2 enforces the
permission. The L2 sends no store response, so a store that the L2 refuses is
still acknowledged with status OK. This is a known limitation of the
interface.

A store is acknowledged only after the L2 has accepted its request. A load
accepted on any port after that acknowledgement therefore sees the store. The
acknowledgement entry is marked done one cycle after the accept, so an
acknowledgement with nothing in its way is sampled on the port at the fourth
edge after the L2 transfer, against the third before the accept was
registered. Over all bench runs at seed 1, the 2,169 acknowledgements of stores
sent to the L2 came 4.25 edges after the transfer on average, against 3.25
before.

Fill install
------------

A fill for a read with install comes back to the bank as an install operation
with set, way, sector, permissions, the drop and primary flags and, for a
primary fill, its allocation register. Only a primary fill writes the tag
entry. In C3 it writes {tag, local number, permissions, parity} into its way's
macro at its set, taking the tag and number from the allocation register that
it names and the permissions from the fill. That register is live from the
miss's C4 until this fill's C4, so its contents are stable in the fill's C3. A
primary fill writes its tag in every case, also when it had an L2 error or its
sector was poisoned, and frees its allocation register in C4.

A fill that is not primary writes no tag entry. Its way's entry already holds
its line, or a live allocation register stands for the line until the primary
fill writes it. If every fill rewrote the entry, a fill into a way that had
lost its entry to a parity error could bring the line back beside a second
copy in another way (design review, row Q8).

In C4 every install writes the data and sets the valid bit only when the
sector is pending, is not poisoned and the fill had no error. In every case it
clears the sector's pending and poison bits, and it copies its permissions into
a live allocation register of its set and way.

Tag parity errors
-----------------

A macro entry with bad parity matches nothing. In the same C4 the bank clears
its way's valid bits and poisons its pending sectors, and the access carries on
as if the entry were absent. The error is not reported at the ports. The next
access to the line misses and reads it again from the L2.

The cleared way keeps its tag entry and its pending sectors until their fills
arrive. In release 1.2 such a way still matched through its pending sectors
once its entry read good again, so a line that a tag miss had meanwhile
allocated in another way sat in two ways (design review, row E1). From release
1.3 the way matches nothing while it holds only poisoned pending sectors, so
the line is held in the new way alone.

Parity is not checked on a way whose allocation register is live, because the
register replaces the entry. The macro contents are not reset, so checking
them there would drop the fill of a cold way after reset.

Sweep step
----------

A sweep clears every line of one local number in a bank. The top starts it
with ``sweep_start``, which loads the number and sets the bank's set counter to
0. The first step can come in the cycle after ``sweep_start``. A sweep step
reads the four tags of the current set in C3, and in C4 clears the valid bits
of every way whose effective tag has the swept number and poisons that way's
pending sectors. A way whose macro entry has bad parity is cleared in the same
way, as if it matched. The counter then advances, and once the step for set 31
has passed C4 the bank pulses ``sweep_done`` once.

While a sweep runs, the bank takes a step in every slot in which the top issued
nothing, and in every slot with ``sweep_force``. Steps in idle slots do not
disturb the top's queue model, because the top issued nothing there. The top
follows each bank's set counter and forces steps only while that bank's sweep
runs.

Invalidate-all
--------------

Invalidate-all is a bank operation that in C4 clears every valid bit and
poisons every pending sector. The allocation registers are kept. Each is freed
later by its primary fill, which still writes its tag.

Misses, L2 and the fill buffer
==============================

Every bank event goes into that bank's event FIFO in the top, 6 entries deep.
A port request is granted only when the FIFO has a place for its event after
the events already in it, the event arriving from the bank and the events that
the bank's port requests granted in the five cycles before may still produce.
The check counts every granted load and store, since whether it produces an
event is known only in C4. It is registered, so a pop is seen a cycle late,
which only errs on the safe side. The FIFO therefore never overflows. A stream
of hits holds five places, so depth 6 is the least that keeps one grant a
cycle in every bank.

The FIFOs are merged round-robin into the L2 request queue, so the events of
one bank reach the L2 in issue order, and requests to one address are ordered
at the L2. A read takes a free miss-table entry when it enters the queue, since
``l2_req_id`` must hold from then until the L2 accepts the read. The entry is
written in the next cycle. While no entry is free, the read waits at the head
of its FIFO.

The miss table offers one free entry at a time, registered. An offered entry
that no read takes stays on offer, and the next entry is chosen, lowest first,
only once the offered one is taken. While no entry is free the table offers
nothing and holds index 0. An entry that frees can be taken from the second
cycle after its end, so a read may wait one cycle while an entry is free. In
release 1.2 the offered entry was left out of the next choice even when no read
took it, so the last free entry was withheld, or offered every other cycle
(design review, row E2).

A store goes out with its data and mask from its slot. A read
selects no slot, so its data and mask are zero. A denied store leaves its FIFO
without an L2 request. An L2 request, once presented, stays unchanged until the
L2 accepts it.

A miss-table entry holds the response tag, port, bank, set, way, sector, local
number, the install and primary flags and the allocation register number, and
from its fill the permissions and the L2 error flag. Four flags give its state
(busy, waiting for the fill, response to send, install to send).

``l2_fill_ready`` is high in every cycle out of reset. A fill for an entry that
waits for it is written into the fill buffer row given by its ID, one cycle
after it is accepted. A fill whose ID is not outstanding, or a second fill for
the same ID, is accepted and dropped. The top answers each miss from the fill
buffer with this status:

- L2 error, when the fill has ``l2_fill_err``
- permission fault, when the fill lacks read permission
- OK with the data otherwise

A load miss is checked for read permission in the same way as a hit. Data is
zero whenever the status is not OK.

An entry for a read with install also sends an install to its bank on the
write-data and install bus, error fills included (with the drop flag set). An
entry is freed when its response has been sent and its install, if any, has
issued.

L2 request queue
----------------

The L2 request queue has two entries, each a register of the whole request
behind its own clock gate. A write pointer, a read pointer and a valid flag
for each entry are reset. The entry at the read pointer drives the request
pins through a 2:1 multiplexer, and its valid flag is ``l2_req_valid``. The
multiplexer's select comes from ten copies of the read pointer, one for each
group of 24 to 44 pins, so that no buffer tree stands between a register and
the pins. Each entry resets its opcode and ID, so ``l2_req_op`` and
``l2_req_id`` are never unknown after a reset.

An event leaves its FIFO only when the entry at the write pointer is free. That
condition comes from registers alone, so ``l2_req_ready``, which arrives late
in the cycle, does not reach the FIFO pops, the round-robin pointer, the
miss-table allocation, the store data read, any clock gate or the store
buffer. It reaches only the valid flags, the read pointer and its copies, and
the flag that registers the accept of a store. The queue adds no cycle, because
an event that leaves its FIFO in one cycle is presented in the next as before.
With ``l2_req_ready`` high, one request enters and one leaves in every cycle,
and under back-pressure a request leaves in every cycle in which the L2 is
ready.

The accept of a store is registered beside the pins, and the store's slot is
released and its acknowledgement entry marked done from these registers one
cycle later. Released in the cycle of the accept, the slot and entry had to be
decoded from ``l2_req_ready`` into the store buffer's busy, done and status
flags, and those paths missed setup at SS (design review, row C1). The slot and
entry numbers of the request at the read pointer are taken in every cycle
without an enable, so that ``l2_req_ready`` reaches only the flag.

============================== ===== =============================================
Register                       Bits  Content
============================== ===== =============================================
``u_l2_if.accepted_store``     1     the L2 accepted a store at the last edge, reset
``u_l2_if.accepted_slot``      3     slot number of the request at the read pointer
                                     in the cycle before
``u_l2_if.accepted_ack``       3     its acknowledgement entry number
============================== ===== =============================================

A denied store is still released at the head of its FIFO, since no input
reaches that path. A denied release and the release of an accepted store can
fall in the same cycle, and they never meet in one slot or entry, because every
store holds its own. The acknowledgements of one port were never ordered among
themselves, so the denied store's acknowledgement needs no delay. A store
accepted at the edge at which a reset takes effect releases nothing, because
the flag, the slots and the entries are reset together.

The miss-table entry of a read is written from a register of its own, loaded
as the read enters the queue, so the write does not depend on where the read
waits in the queue.

Fill write
----------

The fill port is registered at the pins, and the fill buffer is written from
those registers one cycle later. No path runs from an ``l2_fill`` input to
anything but a flop, because the inputs arrive 475 ps into the period and the
macros need 50 ps of setup and of hold, which left no window at both SS and
FF for a write in the cycle of the fill. A fill passes three cycles:

========= ========================================================================
Cycle     Work
========= ========================================================================
0         The L2 presents the fill, and the fill registers take it at the edge
          that ends the cycle (the accept, ID, permissions and error flag only
          when the fill is accepted, the data in every cycle).
1         The miss table decides the write from the registered ID and the
          entry's waiting flag, and the fill buffer row is written at the edge
          that ends the cycle. ``fill_live`` and the live fill's ID,
          permissions and error flag are registered.
2         The entry takes the permissions and error flag, sets its response
          and install flags and stops waiting.
========= ========================================================================

A second fill for the same ID that is accepted one cycle after the first
reaches cycle 1 while the entry still waits. It is dropped because its ID
equals that of the live fill. A later second fill finds the entry no longer
waiting, but only until a new read takes the same ID: the ID carries no
generation, so a duplicate fill that arrives after the ID was reused is taken
as the new read's fill (design review, row C5). The L2 must therefore send one
fill for each read. The fill register adds one cycle to every miss. A fill
accepted at edge *f* whose entry is the only one ready answers its load at edge
*f* + 8, the edge at which the load/store unit samples the response. Hits are
not affected.

========================================= ===== ======================================
Register                                  Bits  Content
========================================= ===== ======================================
``u_l2_if.fill_valid``                    1     a fill was accepted, reset
``u_l2_if.fill_id``                       6     ID of the last accepted fill
``u_l2_if.fill_perm``, ``fill_err``       3     its permissions and error flag
``u_l2_if.fill_data``                     256   ``l2_fill_data`` of the last cycle
``u_miss_table.fill_waiting``             64    the entry waits for its fill, set
                                                as the entry is written and cleared
                                                at the end of cycle 2
``u_miss_table.fill_live``                1     a fill was written, reset
``u_miss_table.fill_live_id``             6     ID of the fill decided in cycle 1
``u_miss_table.fill_live_perm``,          3     its permissions and error flag
``fill_live_err``
========================================= ===== ======================================

The data register loads in every cycle and has no clock gate. Only
``l2_fill_valid`` could close a gate in the cycle of the fill, and an input
must not reach a gate enable. A gate opened by the registered accept would
open a cycle after the data, and one opened by ``l2_fill_ready``, which is high
in every cycle out of reset, would save nothing. The waiting flags serve the
write alone, so they can be placed at the east end beside the fill buffer and
the ``l2_fill`` pins, with the fill registers between the pins and the macros.
The entries take the live fill one cycle after the write, so the 64-way choice
of the write does not have to reach them, about 150 um further west.

A fill accepted at the edge at which a reset takes effect is dropped, since
``fill_valid`` is reset. A fill accepted one cycle earlier is still written into
the fill buffer, but its entry is reset with the miss table and never read.
Assertions check that a fill is written only into a busy entry, that only busy
entries wait, that an entry takes its fill only once and that the fill buffer
never reads the row it writes in the same cycle.

Context table and recycling
===========================

The context table has 16 entries, one for each local number. An entry holds
the global ID, a mapped flag, its place in the age order and an in-flight
count. The count covers stores from the cycle in which they leave their port
until their acknowledgement, and reads from their L2 request until their
miss-table entry is freed. A load is counted only once it sends an L2 read.

The compare of a global ID with the table is made as the request enters its
skid buffer, one cycle ahead of its use. A global ID that is not mapped takes a
free local number. When none is free, the least recently used mapped number is
recycled:

1. Its mapping is removed at once.
2. The number is drained (below).
3. The top sweeps that number in all four banks.
4. When every bank has pulsed ``sweep_done``, the number is mapped to the new
   global ID.

Requests for the new global ID wait at their port head until then. Only one
recycle or invalidate-one-space runs at a time, and one unmapped global ID is
taken up at a time, round-robin over the ports, starting after the port taken
up last (port 0 first after reset). A local number is therefore never reused
before its sweep has finished and its requests have drained.

Drain of a number
-----------------

When a recycle or an invalidate-one-space starts, the top flushes every
request that had left its port by then, whatever its number:

1. The entries then in the bank queues are counted down as they issue.
2. Five cycles after the last of them issued, its event is in its event FIFO.
   The events then in the FIFOs are counted down as they leave.
3. A read has then reached the miss table, and a store has its
   acknowledgement entry, and both are in the in-flight count.

The number is drained when the flush is complete and its count is zero. Only
then does the sweep start. A drain is longer under load, since it waits for the
queued requests and events of every number.

Age order and mapping
---------------------

The numbers are kept in an exact age order. Every load or store at a port head
whose global ID is mapped marks its number as used in each cycle, whether it
leaves or waits, so the number that a waiting request needs is never the least
recently used one. Control packets and refused requests mark none.
Numbers used in the same cycle keep their order among themselves. A new mapping
becomes the most recently used number, and the request that waited for it is
at the head of its port and the first to use it.

A number's global ID register keeps the old global ID until the new one is
written at the end of the recycle, after the drain and the sweep. Every L2
request of the old number therefore carries the old global ID.

Sweep rate
----------

While a sweep runs, the sweep scheduler forces a step in each bank at least
every *N* cycles, counting only cycles in which the bank had no idle slot. *N*
is the sweep interval, 1 to 8, set by a control packet. A sweep therefore ends
within about 32 *N* cycles of its start. In the control run an
invalidate-one-space under load from three ports took 51, 83 and 147 cycles at
*N* = 1, 2 and 8 (``test=control``, seed 1, commit 41c5367), against the run's
limits of 32 *N* + 40 cycles.

Control packets
===============

A control packet is a request with the control opcode on port 0. Its command
is in address bits [1:0]. A packet stays at port 0's head until it has been
carried out, and the requests behind it on port 0 wait too. Their responses can
come before the packet's acknowledgement, which is an ordinary response with
the packet's tag.

- Invalidate-all issues the invalidate-all operation in all four banks in one
  cycle and is acknowledged once it has issued. It waits while a recycle or an
  invalidate-one-space runs.
- Invalidate-one-space takes the global ID from the packet. Requests for that
  ID wait at their port heads. The top drains the number, sweeps all banks,
  and acknowledges the packet when every bank has pulsed ``sweep_done``. The
  mapping is kept. A global ID that is not mapped is acknowledged at once.
- Set-sweep-interval loads the interval from the packet's data bits [3:0] and
  is acknowledged at once. The values 0 and 9 to 15 set 8.
- The fourth command is refused.

A control packet on ports 1 to 3, and any request with the reserved opcode, is
answered with status refused and has no effect. The encodings are in the
interface document.

Reset
=====

The block has one clock domain, so a reset always takes in the whole block,
the four partitions included. Reset is synchronous to ``clk``. The pin
``rst_n`` resets every flop of a short reset pipeline at once and is released
through three flop stages, whose last stage drives the top logic and each
bank's ``rst_n`` in the same cycle. While the
logic is in reset, every ``req{p}_ready`` and ``l2_fill_ready`` is low. These
rise only after the last stage has released, so no port accepts a transfer
while the logic behind it is in reset.

The logic is reset at the rising edge after the one that first samples
``rst_n`` low, and until then the ports still accept transfers. A request
accepted at either of these two edges, and the store data written into its slot,
are dropped with the skid buffers, slots, acknowledgement entries, queues and
miss table, and get no response.

A reset clears the bank's valid, pending and poison bits, pseudo-LRU bits,
allocation registers, queue pointers, pipeline valid bits and sweep state. In
the top it clears the skid buffers, queue counters, context table, miss table,
event FIFOs, L2 request queue and its registered accept, store-data slots and
acknowledgement entries, response registers and waiting counts, and sets the
sweep interval to 8. The macro contents are not reset.

The L2 is reset with the cache and returns no fill for a read sent before the
reset. A fill whose ID is not outstanding is dropped, which covers a stale fill
only until a new read takes its ID. After the reset the cache is empty, every
global ID is unmapped and every local number is free. The first request that is
accepted is handled like any other and misses.

Protocol models
===============

Two protocol models cover the miss, store and context rules. One follows the
messages between the banks, the miss table, the context table and the L2, and
treats a message that a state does not expect as an error. The other follows
the bank pipeline cycle by cycle, with its state flops and allocation
registers. They check that one way holds one line, that no tag appears twice
in a set, that no load hits a line filled for another global ID, that no local
number is reused before its sweep and drain, that one port's requests to one
address keep their order, and that nothing deadlocks. ``make model`` runs them,
and the protocol models document gives what they cover and what they leave
out.

The models found three faults in the rules as first written, and this
specification carries the fixes (design review, rows M1 to M3):

- The zero permissions of an allocation register hid a sector that a
  non-primary fill had made valid. Every fill now copies its permissions into
  the live register.
- A fill install could take the empty slot after a partial store. Nothing is
  issued to a bank in that slot.
- A sector fill rewrote the tag entry of a way that a parity error had cleared,
  and the line then sat in two ways. Only a primary fill writes the tag entry.

Their writer also settled that a way with a live allocation register is not
checked for parity.

Clocking
========

============ ============================== ====== =========
Clock        Source                         Mode   Period
============ ============================== ====== =========
``clk``      pin ``clk``                    func   0.952 ns
``scan_clk`` pin ``scan_clk`` (top only)    shift  10 ns
============ ============================== ====== =========

``l1d_clock_mux`` selects ``scan_clk`` when ``test_mode`` is high and ``clk``
otherwise, at the root of the clock tree. A partition's ``clk`` pin carries
whichever clock is selected. The block has no asynchronous clocks and no clock
domain crossings.

Timing is checked at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with clock uncertainty of 30 ps for setup and 8 ps for hold and 5% derates.

Scan
====

Every flop is a scan flop (SDFH), and no flop has an asynchronous reset.
Each partition has 8 chains and the top has 8, 40 in all at the block's pins.
Partition *b* uses ``scan_in[8b+7:8b]`` and ``scan_out[8b+7:8b]``, and the top
uses bits [39:32]. A partition's chains are stitched by location after
placement. The top's chains are stitched by location after global placement
and stitched again by clock leaf after the clock tree, so that few hops of a
chain cross between leaves. In the RTL a partition's ``scan_out`` and the
top's own chain outputs are tied low.
The shift mode drives ``test_mode`` and ``scan_en`` high. Every clock gate is
open in shift, since its SE pin is connected to ``scan_en``.

Clock gating
============

``l1d_clock_gate`` wraps ``ICGx1_ASAP7_75t_R`` (pins CLK, ENA, SE, GCLK). Each
gate is enabled by the write of the register group behind it, or by the read or
write of the macro port behind it. Synthesis of release 1.3's RTL gives 38
gates in a partition and 147 in the top. The top's
layout makes its gates ICGx4 SLVT cells before the clock tree is built, since
each drives the root buffer of its own subtree.

================================================== =====================================
Level                                              Gated register groups
================================================== =====================================
partition                                          each queue entry, the C3 address
                                                   fields and data, the C4 fields and
                                                   data, the C5 fields, the response data
top                                                each skid buffer entry, each port
                                                   request bus, each store-data slot and
                                                   acknowledgement entry, each event FIFO
                                                   entry, each miss-table entry, each
                                                   global ID register, each L2 request
                                                   queue entry, the miss-table write
                                                   register, each port's response data,
                                                   the write clock (``wclk``) and the
                                                   read clock (``rclk``) of each fill
                                                   buffer register file
================================================== =====================================

No gate enable depends on a port input of the same cycle. The clock tree
reaches a wide gate 150 to 250 ps ahead of its registers, which are
byte-sliced over 200 to 350 um of the strip, so an enable has that much less
time than the data. The skid buffer entries and the store-data slots are
therefore opened by registered state alone:

- A free skid buffer entry takes the port's pins in every cycle in which
  ``req{p}_ready`` is high, the head when the buffer is empty or its only
  request leaves, the second entry when it holds one request that stays. A
  request pending in the second entry moves to the head when the head leaves.
- A port's first free store-data slot takes the data and mask in every cycle
  in which the port is ready (section Store path).

An entry or slot starts to hold a request only at a transfer, which raises
the skid buffer's count or the slot's busy flag. One loaded in a cycle
without a transfer therefore stays free and is never read. A ready port
always has a free entry and a free slot.

A fill buffer register file's write clock is enabled by the registered write
decision (``fill_write``, from the fill registers and the waiting flags), and
its read clock by the miss table's read stage (``s2_valid``). The read port
sees no edge between reads, so its output holds the last word read. The fill
data register has no gate (section Fill write).

Floorplan
=========

The strip
---------

The neighbors fix the block's height at 150 um. The texture unit lies to the
north, and the load/store unit and register file lie to the south. The four
partitions are 93 um tall against the north edge, and the spine takes the other
57 um along the south edge. From west to east the strip holds a 6 um end
channel, the four partitions with an 8 um channel between neighbors, and a
24 um column at the east end for the fill buffer. The channels hold no standard
cells.

With a partition *W* um wide, the strip is 4 *W* + 54 um long.

Partition width
---------------

The requirements size a partition core so that its cells, taps and macros fill
54% of it. The data macro row sets a lower bound on the width. Four pairs of
macros, each two macros (33.44 um) with a 10 um channel between them, a 2 um
halo at each end and at least 1 um in each of the five gaps of the row (both
ends and between the pairs) make a core of 182.76 um. Pairs closer than that
left the macros' M4 edge shapes within spacing of each other
(``runs/05_bank_route_and_pair_gaps.rst``).

======================================================== =================
Item at queue depth 8                                    Area (um²)
======================================================== =================
8 data macros, 16.72 x 42.00                             5,618
4 tag macros, 6.08 x 11.20                               272
cells at synthesis of commit 41c5367                     2,341
taps, one in every 25 um of each row                     100 (estimate)
total                                                    8,331
======================================================== =================

At 54% these need 15,428 um², a core about 166 um wide at 93 um. That is less
than the data macro row, so the row sets the width, and the partition's
utilization stays below 54%, at about 49% with the synthesized cells
(estimate, before the placement's buffers). The first estimate of 24,000
cells would have filled it. The placed partition of
``runs/05_bank_route_and_pair_gaps.rst`` (queue depth 4) is 185.328 x 93 um. On the earlier 180.144 um outline, placement
reached 52.1% at queue depth 4 (``runs/02_bank_outline_and_channel_grid.rst``).
At queue depth 8 the routed partition holds 19,038 cells and fills 54.6% of the
185.328 x 93 um outline, with the scan flops, clock tree and repair buffers in
(``runs/l1d_bank_signoff_verdict.txt``). That outline is the one stated at RTL
freeze.

With 185.328 um partitions the strip is about 795 x 150 um, an aspect of
5.3:1. A partition of 211 um would make the strip 900 um long and reach 6:1.

Inside a partition
------------------

The eight data macros form one row along the north edge. They are paired by
slice, with half 0 mirrored and half 1 not, so that each pair's pins (left
edge, M4) face a shared 10 um channel. The depth multiplexer of each slice sits
at the mouth of its channel. The row with its halo takes about 44 um, leaving
a logic band of about 49 um. The four tag macros sit in the middle of the logic
band. The queues, the issue stage and the response register sit along the south
edge, where all the partition's pins are (M5). A partition has 892 pins, about
5 to the um. The write and response data pins are interleaved by byte, in the
order of the load/store field, so that byte k of partition 2's buses stands
over byte slice k of the crossbars.

A partition routes signals on M1 to M6. Its M6 holds the supply straps and
about a tenth of its tracks in signal wire, so the partition's abstract blocks
M6 only where the partition has M6 shapes, and the top can run east-west
wires over the partitions on M6 between them.

The top and the spine
---------------------

The four partition abstracts stand in a row. The fill buffer stands two by two
in the east column, about 21 x 60 um with halos, beside the ``l2_fill`` pins,
so that no macro blocks the spine. The port pins, both crossbars, the context
table and the miss table sit in a cluster under bank 2, spread over the
load/store pin field. The field is interleaved by byte across the four ports.
Each byte slice of both crossbars then sits over its own pins, and no port's
data crosses the field. The order of the pins is given in the integration
notes.

The top routes signals on M1 to M7. Its east-west wires use the horizontal
layers M2, M4 and M6 of the spine, and M6 over the partitions, which they
reach on M7. Global placement pads every cell by two sites on each side, which
keeps the cluster's pins from crowding M2 and M4
(``runs/top_07_spine_congestion.rst``).

Spine cuts
----------

The spine carries these buses. The widths are those of the partition's port
table in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Bus
     - Wires
     - Runs between
   * - Four port request buses (store flag, response tag, address tag, set,
       sector, local number), broadcast
     - 4 x 55
     - cluster and every bank
   * - Write-data and install bus, shared
     - 303
     - cluster and every bank
   * - Sweep start and number, and ``scan_en``, shared
     - 6
     - cluster and every bank
   * - Bank command (``req_enq``, issue, bypass, ``wr_install``,
       ``sweep_force``, ``inv_all``, ``rst_n``)
     - 12 a bank
     - cluster and the bank
   * - ``sweep_done``
     - 1 a bank
     - bank and cluster
   * - Response bus (``rsp_*``)
     - 269 a bank
     - bank and cluster
   * - Event bus (``mem_*``)
     - 64 a bank
     - bank and cluster
   * - L2 request port
     - 357
     - cluster and east edge
   * - Fill port control (valid, ready, ID, permissions, error)
     - 11
     - east edge and cluster
   * - Fill buffer read data and read control
     - 256 + 7
     - east column and cluster

The scan chains of each partition run straight down the spine to their pins on
the south edge, and the top's chains end west of the load/store field.

The cut count below is measured on run 21's global route after the tree
(``make route-reading-top``, then ``scripts/cut_count.py`` on its tables with
the partition's abstract). Each net is traced back through the repairs'
repeaters to its logical net, and a logical net crosses a cut when it has
pins on both sides of it. Cuts at 200 and 770 um lie at the west edge of
bank 1 and the east edge of bank 3, 303 and 667 um at the two ends of the
load/store field, 370 and 630 um at the two windows where run 21 overflows,
and 480 um at the middle of the field.

============================================= ===== ===== ===== ===== ===== ===== =====
Logical nets across the cut at x (um)         200   303   370   480   630   667   770
============================================= ===== ===== ===== ===== ===== ===== =====
responses and events of banks 0, 1 and 3      318   560   505   424   348   328   0
write and install, reaching bank 0, 1 or 3    301   308   301   301   302   303   0
responses and events of bank 2                0     45    71    147   29    0     0
requests, commands and sweep                  230   239   244   270   236   237   1
load/store ports                              0     238   216   156   18    38    0
L2 request and fill ports                     0     0     0     0     0     210   356
fill buffer read data                         0     25    38    78    170   206   243
scan chains and other                         0     8     3     9     17    16    0
the cluster's own logic                       72    676   1,152 654   1,000 751   35
all                                           921   2,099 2,530 2,039 2,120 2,089 635
nets as the repairs left them                 926   2,275 2,622 2,289 2,165 2,165 638
============================================= ===== ===== ===== ===== ===== ===== =====

The cluster's own logic is the largest group at the field's ends. At 370 um
the store buffer's registers alone have 477 nets across, and at 630 and 667 um
the L2 interface's registers 216 and 301. The crowding lies at the field's
ends, not at the channels beside bank 2.

Spine tracks
------------

The router's grid gives each horizontal layer these tracks at every cut. The
global router keeps 25% of M2 and 15% of the upper layers free (release 1.1's
adjustments), which leaves the usable figures. M2 and M4 are closed over the
partitions.

=========== ============ =========== ============ ===================
Layer       Pitch (um)   Tracks      Top straps   Usable by the router
=========== ============ =========== ============ ===================
spine M2    0.036        1,477                    1,108
spine M4    0.048        1,188                    1,010
spine M6    0.064        891         80           689
=========== ============ =========== ============ ===================

The top's M6 straps stand in six VSS and VDD pairs across the spine, and a
pair blocks about 13 tracks, since a 0.288 um strap keeps 0.072 um from a
signal wire. Over a partition the top has M6 between the partition's 17 strap
pairs (226 tracks) and its own M6 wire, which the abstract shows. The
partition's wire varies along it, so the free tracks depend on the cut.

============================================= ===== ===== ===== ===== ===== ===== =====
M6 tracks over the partition at x (um)        200   303   370   480   630   667   770
============================================= ===== ===== ===== ===== ===== ===== =====
the partition's straps                        0     226   226   226   226   226   226
the partition's own wire                      0     405   24    391   467   345   0
free                                          1,453 822   1,203 836   760   882   1,227
usable by the router (85%)                    1,235 699   1,023 711   646   750   1,043
============================================= ===== ===== ===== ===== ===== ===== =====

On run 21 the spine's three layers are used to 96 to 100% of their grid at
370 um, while the top's wires over bank 1 there take about 540 of M6's free
tracks, most of them within 30 um of the spine. That is about 4,090 tracks
for 2,530 logical nets, or 1.6 tracks a net, since a net also turns, detours
and meets the straps' vias. The cut counts below therefore give each bus's
share of the demand, and only the global route decides whether it fits.

Wire plan
---------

The long buses between the partitions and the cluster are held to M6 and M7
by a plan, rather than left to the repairs in the spine. Their east-west runs
then use M6 over the partitions as well as the spine's M6, and they come down
on M7, while the rest of the spine keeps M2, M4 and M6.

========================================= ============ =====================================
Bus                                       Layers       Why
========================================= ============ =====================================
responses and events of banks 0, 1, 3     M6 and M7    longest wires (up to 475 um), and
                                                       most of the crossings at 303 to
                                                       480 um
write and install, reaching bank 0, 1, 3  M6 and M7    broadcast to the far banks, 301 to
                                                       308 wires at every cut
responses and events of bank 2            M2 to M7     over their own byte slices
requests, commands and sweep              M2 to M7     fan out to every bank from the
                                                       ports' registers across the field
ports, fill data, the cluster's logic     M2 to M7     short, or no partition on the way
========================================= ============ =====================================

Only the trunks of the held nets keep the layers. The plan is built in three
stages of the flow, with ``BUS_PLAN=1``:

- At the floorplan, the nets on the ``rsp_*``, ``mem_*`` and ``wr_*`` pins of
  banks 0, 1 and 3 are found by name (1,305 nets) and given M6 and M7, so
  that placement and its repairs estimate them with M6 and M7 values
  (11.9 ohm/um and 0.176 fF/um on M6, against 32.3 ohm/um for the other
  signal wires). Global placement's repairs, which run while the cells still
  overlap, are kept off them, and the repairs after legalization buffer them.
  A piece that a repair cuts from a held net takes the rule over.
- Before each global route, the rule is dropped from every held piece whose
  pins span less than 100 um (half-perimeter), so that the pins at the field
  and at the partitions are reached on the lower layers.
- After the tree, the clock's wires on M4 to M7 get twice their spacing
  (``CLOCK_NDR_SPACING``), since the clock's leaves at the field's ends
  otherwise meet the held wires' drops.

Freeing only pieces under 40 um kept about 6,000 trunks, which filled the
spine's M6 and stopped the detailed route (``runs/top_23_wire_plan.rst``).

With the held buses, the count at each cut becomes this. Held nets may use
both the spine's M6 and M6 over the partitions, and the others all three
layers of the spine.

============================================= ===== ===== ===== ===== ===== ===== =====
Demand against usable tracks at x (um)        200   303   370   480   630   667   770
============================================= ===== ===== ===== ===== ===== ===== =====
held nets                                     619   868   806   725   650   631   0
held nets over the partitions' usable M6      50%   124%  79%   102%  101%  84%   0%
other nets                                    302   1,231 1,724 1,314 1,470 1,458 635
all nets over all usable tracks               23%   60%   66%   58%   61%   59%   16%
the same at 1.6 tracks a net                  36%   96%   106%  93%   98%   94%   26%
============================================= ===== ===== ===== ===== ===== ===== =====

At 303, 480 and 630 um the held nets fill M6 over the partitions and take up
to 170 tracks of the spine's M6. At run 21's 1.6 tracks a net, every cut at
the field stands at 93 to 106% of its usable tracks, against 96 to 100% of
the spine's alone on run 21, so the count shows where the plan moves the
demand, not that it fits. The plan is accepted only on a global route after
the tree with no overflow, the target of row R8 of the design review.

The delays below are estimates. The delay of an unbuffered wire of length *L*
is about 0.5 *rcL²*. On M6 at SS that is 10 ps at 100 um, 42 ps at 200 um, 94 ps at 300 um and 167 ps at
400 um, against 28 ps, 112 ps, 252 ps and 448 ps at the other signal wires'
value. The longest held wire, from byte 31 of bank 0's responses to byte 31
of the field, runs about 475 um east and 60 um up and down, about 535 um,
which unbuffered takes about 300 ps. The top's part of cycle C6 is 400 ps
(section Timing budgets), from which the response multiplexer, the setup of
the port's response register and the skew take about 120 ps, so the wire may
take about 250 ps with its driver. One repeater at its middle brings it to
about 150 ps of wire and 25 ps of cell, so a held wire needs at most one or
two repeaters where the same wire on M2 and M4 took four to six on run 21. The
repairs stand them in the spine under the wire, since the channels between
the partitions have no rows. The write and install bus reaches bank 0 about
480 um west of the field's middle and needs the same. Wires of 200 um or less
need none.

The plan changes no function, no pin, no constraint and no budget: the hit
latency stays at 6 cycles, and the 380 ps and 475 ps port delays are met by
paths that do not cross the held wires. The clock keeps M4 to M7.

Built this way (run 23's build K), the global route's overflow after the tree
falls from 8,558 tracks to 1,620, and to 1,853 on a second placement, and the
detailed route is clean. The setup repeaters stay at about four a held net,
because the repairs after legalization buffer the held nets much as before,
and the top's cells after routing stay at 61,111. The hold and delay cells
(8,392), the registers' skew at SS (54.5 ps), their mean insertion
(405.9 ps) and the sign-off setup at SS (+1.0 ps) are worse than release
1.2's. Release 1.2's flow therefore keeps the plan off (``BUS_PLAN=0``).

The partition's M6 contract is stated in the partition's own coordinates,
since one abstract stands at four places. The partition keeps M6 for its 17
strap pairs and for its own signal wire, which takes at most 650 of its 1,453
M6 tracks under any x (646 at x = 31 um on release 1.2's abstract). The top
owns every other M6 track over it. ``scripts/cut_count.py
--partition-m6-limit 650`` holds an abstract to the contract along the
partition's whole width, and a partition that fails it must be counted
again.

Pin fields
----------

The load/store field holds 2,532 pins, 632 for each port and the four clock,
reset and test-mode pins. The pins alternate between M3 and M5 at a pitch of
0.144 um, so the field is 365 um wide (x = 303.0 to 667.6 um), centered under
bank 2. At 0.096 um the field was about 243 um wide, and on run 17 the wires to
its west end crowded the bottom of the spine until the detailed route failed
(``runs/top_17_field_congestion.rst``). A denser field of about 104 um (M3 and
M5 each on every second of their own tracks) was placed once and crowded the
spine's lowest tracks far more, so it was not kept
(``runs/top_04_field_density_regions.rst``). The 624 L2 pins are on the east edge,
on M6 beside the fill buffer macros and on M4 and M6 elsewhere. The scan pins
are on the south edge on M5: those of each partition's chains straight under
the partition's own scan pins, and ``scan_en`` with the top's chains just west
of the field.

Power grid and IR drop
----------------------

A partition's grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps
are its supply pins. The top has its own rails and M5 and M6 straps outside the
partitions, and M7, M8 and M9 straps over the whole strip. Over the partitions
its supply is on M7 to M9 only, with vias from its M7 straps onto every
partition M6 strap. The chip's bumps feed each rail on M9 every 40 um in x and
y, at the points that the integration notes give (section Supply). Signals
never use M8 or M9.

The specification's limit for static IR drop is 3% per rail for the block.
Because the drops of the two levels add, the limit is split into 0.6% inside a
partition, which is fed on all its M6 straps, and 2.4% from the bumps to the
partition pins and the top's cells.

The specification's macro powers at full rate are 3 mW for each
``fakeram_256x64``, 1 mW for each ``fakeram_32x46`` and 2 mW for each
``fakeregfile_64x64``, 120 mW for the 52 macros of the block. The sign-off
command counts a macro's power once. It takes the power that the macro's
Liberty view gives and adds the locked limits' ``power.macro_mw`` for that
macro. The Liberty views give 2.82 mW for each clock pin at 1.05 GHz
(1.345 pJ on each edge), and the register file has two clock pins. The limits
add 0.2 mW to each ``fakeram_256x64``, which brings it to its 3 mW at full
rate before any data pin, and nothing to the ``fakeram_32x46`` and the fill buffer's
``fakeregfile_64x64``, whose clock pins alone put them over their 1 mW and
2 mW. For these two macros the Liberty view, not the specification, sets the
power. These are figures at full rate. The fill buffer's clocks are gated, so
at the workload its register files draw clock power only in the cycles that
read or write them. Until commit 18e8b4e the full-rate figures were added on top of the
Liberty power, so each macro counted about twice (69.78 mW for a partition and
about 7.8 mW for each fill buffer macro).

The partition's own whole sign-off run (commit c04f8d7, on the layout of
commit 8794cbd) gives 43.36 mW at the workload (``test=workload``, TT). This is
an estimate, since the macros have typical views only.

==================================================== ==========
Partition power by kind                              mW
==================================================== ==========
internal                                             38.25
switching                                            1.95
leakage                                              1.56
added by the limits, 0.2 mW for each data macro      1.60
total                                                43.36
==================================================== ==========

==================================================== ==========
Partition power by group                             mW
==================================================== ==========
macros                                               37.08
sequential                                           3.34
clock                                                1.99
combinational                                        0.95
total                                                43.36
==================================================== ==========

The run lists 2.956 mW for each of the eight ``fakeram_256x64`` from its
Liberty view, to which the limits add their 0.2 mW, against the
specification's 3 mW at full rate. It lists 2.955 to 2.966 mW for each of the
four ``fakeram_32x46``, against the specification's 1 mW, because its clock pin
alone gives 2.82 mW. The data macro row draws about 3 W/mm², which is why the
top places dense M8 and M9 straps over it.

In the same run the partition's static drop is 0.29% (2.02 mV) on VDD and
0.28% on VSS, at the tag macro of way 0, against its 0.6% share. It was 0.39%
with each macro counted about twice.

The top's sign-off run of run 19 (``runs/top_19_route_margin.rst``) gives
218.5 mW for the whole block at the workload, also an estimate. It counts each
partition with the 43.36 mW of its own run and each fill buffer macro with its
Liberty view, to which the limits add nothing. The macros take 196.6 mW of it.
Release 1.0's run 14 read 331.7 mW with each macro counted about twice.

==================================================== ==========
Block power by kind                                  mW
==================================================== ==========
internal, top's cells and fill buffer macros         34.28
switching, the same                                  10.05
leakage, the same                                    0.78
the four partitions, from their own run              173.44
total                                                218.55
==================================================== ==========

==================================================== ==========
Block power by group                                 mW
==================================================== ==========
the four partitions, from their own run              173.44
fill buffer macros                                   23.13
sequential                                           7.61
clock                                                6.86
combinational                                        7.51
total                                                218.55
==================================================== ==========

Sign-off draws each partition's current at the middle of every M6 supply pin.
On run 14 the top's M7 straps over the partitions stood 10.8 um apart, and the
current ran up to 6.4 um along the 0.288 um pin to that node, which took
20.3 mV of the 33.4 mV drop on VDD (``runs/top_16_partition_drop.rst``). The
top's grid over each partition therefore has M7 straps of its own, 0.544 um
wide at a pitch of 5.4 um, with a VSS and VDD pair astride the partition's
middle (VSS 0.4 um west of it, VDD 0.4 um east) and M7 to M8 vias at every
crossing. The vias from M7 onto each partition's pins doubled from 289 to 578
a rail. The fill buffer's M6 straps start 2.9 um into its macros, so that each
pair crosses the M5 straps over the macros whole, and the M6 bends of run 14
are gone. Sign-off's drc on run 16 found no violation in its 240 windows, and
runs 17 to 19 keep this grid.

Sign-off's ir group on run 16, with each bump fed over its 16 um pad and each
partition at 43.36 mW, gives the top's static drop. Both worst nodes lie at
the middle of ``u_bank1``.

================================ ================ ================
Static drop, run 16 (estimate)   VDD              VSS
================================ ================ ================
at the worst node                1.73% (12.1 mV)  1.69% (11.8 mV)
the top's share                  2.4%             2.4%
M6 pin, strap to the middle      2.0 mV           1.1 mV
M8                               8.7 mV           not split
M9                               1.3 mV           not split
================================ ================ ================

The VDD walk from the worst node to the bumps closes within 0.1 mV of the
reported drop. M8, 1.6 um wide at a pitch of 8 um, now takes most of the drop,
and was not widened. The drop figures of run 14, which the README quotes,
counted each macro about twice.

Timing budgets
==============

Port budgets count from the mean clock arrival at the registers of the level.

=============================== ============ ============== ==============
Ports                           Mode         Input delay    Output delay
=============================== ============ ============== ==============
top, ``l2_*``                   func         475 ps         475 ps
top, load/store and other pins  func         380 ps         380 ps
top, every pin                  shift        3 ns           3 ns
partition, every pin            func         400 ps         400 ps
partition, every pin            shift        3 ns           3 ns
=============================== ============ ============== ==============

Minimum delays are zero. The partition's budgets come from the spine
transport. Cycle C2 runs from a top register in the cluster to the bank input
register, and cycle C6 runs from the bank response register to the port
response register. Out of the 922 ps that a cycle leaves after setup
uncertainty, the top's part is about 60 ps from clock to output of the sending
flop, 200 to 300 ps for up to 400 um of buffered M4 wire (M6 for the buses
that the wire plan holds) between the far end of the field and the far bank's
pins, and about 70 ps for the broadcast fan-out
or the response multiplexer and the clock skew between the levels, 340 to
430 ps in all (estimate). The budget gives the top 400 ps and the partition the
other 522 ps for its path from a pin to its first register, or from its last
register to a pin. That path is short, because the pins are along the south
edge beside the queues and the response register.

Both sides have been timed against this split:

- The routed partition met setup at SS with +43.1 ps at queue depth 4
  (``runs/06_bank_first_signoff.rst``).
- The top of commit 41c5367, synthesized against a budget model of the
  partition (inputs need their data 552 ps after the clock, outputs deliver it
  552 ps after the clock) and with the scan pass-through left out, met the
  synthesis timing estimate with 2 ps to spare, with its latest path in C1.
- The routed top of run 19 meets setup at SS with +4.8 ps and hold with
  +10.7 ps in sign-off, against the partition's timing views
  (``runs/top_19_route_margin.rst``). Flat timing across both levels on run 18
  meets every case, with +8.0 ps of setup at SS and +10.5 ps of hold at FF.

The transport to the far bank can take longer than the top's share, so it is
the top's tightest path. Flat timing across both levels checks
the sums. In shift the partition takes the top's 3 ns, and the 10 ns period
absorbs the spine on the scan paths.

The slow paths expected at SS are these:

- C1, with the translation of the heads, the choice of each bank's operation
  and the event FIFO room
- C4, with the tag macro's clock to output (218 ps with a 10% derate), the
  compare and the address to the farthest data macro
- C2 and C6, with the spine transport

The target for the first placement is a worst setup slack at SS no worse than
-48 ps (5% of the period), with scan flops, clock gates, 5% OCV and uncertainty
included. The specification's limit on SLVT cells is 25% of the instances at
each level.

Size
====

===================== ============== ========== =========================================
Level                 Cells          Flops      Source
===================== ============== ========== =========================================
partition, depth 8    14,561         4,794      synthesis of commit 5bbb90c
top                   30,930         10,443     synthesis of commit 5bbb90c
partition, depth 8    14,561         4,794      synthesis of commit 41c5367
top                   31,027         10,443     synthesis of commit 41c5367
top, L2 request queue 31,636         10,836     synthesis of commit 5a305f7
top, port enables     31,740         10,843     synthesis of commit 1ec11f9
top, fill register    31,783         11,102     synthesis of commit 99b65f0
top, L2 accept        32,253         11,109     synthesis of commit 8404faf
top, first RTL        42,927         17,120     synthesis of commit b06b8c5
===================== ============== ========== =========================================

The planned sizes are about 14,600 cells for a partition at queue depth 8 and
about 32,000 for the top, from the synthesis of the frozen RTL and of the top's
later changes. The ceilings are twice that, 29,200 cells for a partition and
64,000 for the top (commit 18e8b4e). They replace the first estimates of
24,000 and 16,000 cells and their ceilings of 48,000 and 32,000. No RTL is
shaped to stay under a ceiling. At commit ebb7884 the partition synthesizes to
14,561 cells and the top, with the registered L2 accept, to 32,253.

The two-entry L2 request queue added 706 cells and 393 flops to the
top (``runs/l2_request_queue.rst``), and the port and fill write enables
another 104 cells and 7 flops (``runs/port_enables.rst``). The fill register
added 43 cells and 259 flops, which left the top 217 cells under its old
ceiling of 32,000 (``runs/fill_register.rst``). It would have added 443 cells
had the fill buffer not held its data inverted, and that inversion was made for
the old ceiling alone (section Memories). Registering the L2 accept added 7
flops and 470 cells, which put the top 253 cells over the old ceiling. Of these
cells, 288 are in the output multiplexers of the L2 request pins, whose RTL did
not change. Synthesis now maps many of their
bits to an OR2 and an OAI21 instead of one OAI22, and its slack estimate for
those outputs is +270.9 ps against +270.5 ps before. The same change with an
enable on the slot and entry registers gave 31,898 cells, so swings of a few
hundred cells come from the mapping alone.
The bank request queue at depth 8 holds 888 flops more than at depth 4
(``runs/06_bank_first_signoff.rst``), 222 for each step of ``QUEUE_DEPTH``. The
top came under its old ceiling when the store data moved from port store
registers and a shared buffer into the port slots written at the pins, the miss
table stopped holding the address tag and the drain of a number stopped
tracking the number of every queued entry (commit 41c5367). These three changes
were made to meet the old ceiling of 32,000 cells, which the first RTL exceeded
by 10,927, and the present ceiling would not have required them. At synthesis
of commit 41c5367 the cells are 93.6% RVT, 3.7% LVT
and 2.7% SLVT in a partition, and 93.3% RVT, 3.8% LVT and 2.9% SLVT in the
top. Spine repeaters and hold buffers at the 52 macros' inputs come on top
after placement.

Cells by unit
-------------

The plan's first estimate gives about 24,000 cells and 4,800 flops for a
partition, and 16,000 to 20,000 cells and 10,000 to 11,000 flops for the top,
about 112,000 cells in all. Synthesis of commit 5bbb90c, whose RTL is the
frozen RTL of 070e6ad, gives 14,561 cells in a partition and 30,930 in the top, 89,174 in all. The
synthesis script and the RTL are the same at 8794cbd, so the partition that
was signed off there was built from this netlist. The top's synthesis report
gives 30,938, because it also counts the four partitions and the four fill
buffer macros.

The netlists are flat, and only flops, clock gates and macros keep the names
of their units. The tables count those by name. Every other cell is counted
with the unit whose flops, clock gates or macro inputs it drives, through any
depth of logic, and split evenly where it drives several units. A cell that
drives only block or partition pins is counted likewise with the units of the
flops that feed it. Units with no flops of their own (``u_control`` and
``u_merge`` in a partition, ``u_clock_mux`` in the top) are thus counted in
the units that they drive. The split between neighboring units depends on this
rule, and the totals do not.

================================== ======= ======= ===========
Partition unit                     Cells   Flops   Other cells
================================== ======= ======= ===========
``u_state``                        7,018   1,683   5,335
``g_port[p].u_queue``, four        1,931   1,784   147
``u_issue``                        1,511   358     1,153
``u_pipe``                         1,090   427     663
``u_data``, macro inputs           1,002   0       1,002
``u_response``                     935     269     666
``u_lookup``                       678     196     482
``u_event``                        183     64      119
``u_tags``, macro inputs           158     0       158
``u_sweep``                        47      13      34
``scan_out`` buffers               8       0       8
total                              14,561  4,794   9,767
================================== ======= ======= ===========

================================== ======= ======= ===========
Top unit                           Cells   Flops   Other cells
================================== ======= ======= ===========
``u_miss_table``                   6,218   2,410   3,808
``u_response_xbar``                5,306   1,228   4,078
``u_l2_if``                        4,942   1,981   2,961
``u_request_xbar``                 4,923   847     4,076
``g_port[p].u_port_in``, four      3,553   724     2,829
``u_store_buffer``                 2,862   2,444   418
``u_context``                      2,425   692     1,733
``u_control``                      640     110     530
``u_fill_buffer``, macro inputs    37      0       37
``u_reset``                        15      7       8
``scan_out`` buffers, tie cell     9       0       9
total                              30,930  10,443  20,487
================================== ======= ======= ===========

The flops match the plan at both levels, and the differences lie in the logic
between them. Neither level was padded or cut to meet the plan.

The partition has 9,439 cells fewer than first estimated. The plan's figure
allows about five cells for each flop, and the partition has three. The queue
entries, the pipeline registers and the response data, 2,788 of the 4,794
flops, load through their clock gates (section Clock gating) and need no
multiplexer to hold their value, so the four queues carry only 147 cells
besides their 1,784 flops. Most of the logic is in the state rows, whose 1,683
flops are not gated and take 5,335 cells for their reset, invalidate-all and
write, for the new row values and for the read of one row of 32. The queues
hold more flops than the plan counted (1,400 at depth 4), because their depth
is 8. An entry holds 55 bits and no store data, so depth 4 would hold 896.

The top has 10,930 to 14,930 cells more than first estimated, and the excess
lies outside the flops, as the design review found for the plan's top (row R11).
Most of the excess selects the wide buses. The response register of each port
chooses its 256-bit sector among the four banks and the fill buffer, and
``u_response_xbar`` has 4,078 cells besides its flops. The write-data and
install bus chooses among the ports' store data and the fill data in
``u_request_xbar``. ``u_l2_if`` merges the four event FIFOs into the L2
request register, and ``u_miss_table`` chooses one of 64 entries to launch.
Each port head also compares its global ID with the 16 entries of the context
table. These are all functions that the sections above require.

Decisions settled here
======================

The earlier plan left these points open, or settled them in a way that a
review or a protocol model showed to fail. The design review table gives the
failing cases.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Settled as
   * - Bank request queue
     - One queue for each source port in each bank, with the top's exact count
       model, in place of one FIFO for each bank. ``QUEUE_DEPTH`` is 8.
   * - Enqueue into a full queue in the cycle of its pop
     - Not done. The room is registered, so the request enters in the next
       cycle.
   * - When a new tag reaches the tag macro
     - It stays in its allocation register until its primary fill writes it,
       with the tag and number of that register. Every primary fill writes its
       tag and frees its register, also when the data is dropped.
   * - Which fills write a tag entry
     - Only primary fills. The bank has no install tag or number input.
   * - Which tag a lookup compares
     - The allocation register replaces its way's macro entry, and a way
       matches only with a valid or pending sector.
   * - Permissions of a line
     - Those of its primary fill. Every fill copies its permissions into a live
       allocation register of its way. Error fills carry the L2's permissions.
   * - Allocation registers at invalidate-all
     - Kept, and freed by their primary fills.
   * - When a store is acknowledged
     - After the L2 accepts it, with its entry marked done one cycle after the
       accept. A denied store is acknowledged when its event reaches the head
       of the event FIFO.
   * - Store data
     - Two store-data slots and two acknowledgement entries for each port. A
       free slot is loaded at the pins in every cycle in which the port is
       ready and held from a store's acceptance. An entry is written as the
       store leaves its port. At most one store of a port in its skid buffer
       and one in the bank queues.
   * - Event FIFO
     - One for each bank, with room held for every port request granted but
       not yet reported.
   * - Priorities in a bank's slot
     - Invalidate-all, then a due forced sweep step, then a fill install, then
       port requests. A cancelled install is launched again. Bounds as in
       section Bounds.
   * - Miss ID
     - Taken when the read enters the L2 request queue, not at its acceptance.
   * - Send into a full L2 request queue in the cycle of an acceptance
     - Not done. The room is registered, so ``l2_req_ready`` reaches no FIFO
       pop and no clock gate. Two entries still give one request a cycle.
   * - Clock gates of the skid buffer entries and store-data slots
     - Enabled from registers. A free entry or slot loads the pins in every
       cycle in which its port is ready, and only a transfer makes it hold a
       request. ``req{p}_valid`` and ``req{p}_op`` reach no clock gate.
   * - Fill buffer read
     - No earlier than three cycles after the row's write, with no staging
       register.
   * - Response data between responses
     - Not defined. Response data means something only while the response is
       valid.
   * - Permission failures
     - A load without read permission, hit or miss, gets status permission
       fault and zero data. A store to a valid sector without write permission
       writes nothing, is not sent and gets status permission fault.
   * - Tag parity errors
     - The entry matches nothing, its way's valid bits are cleared and its
       pending sectors are poisoned. Nothing is reported. A way with a live
       allocation register is not checked. A sweep step clears a bad entry as
       if it matched.
   * - Control packets on ports 1 to 3, reserved opcode, fourth command
     - Answered with status refused, with no effect.
   * - Status codes
     - OK (0), L2 error (1), permission fault (2) and refused (3).
   * - Sweep rate
     - The sweep interval register, 1 to 8 cycles, reset to 8 and set by a
       control packet.
   * - First sweep step
     - In the cycle after ``sweep_start`` at the earliest, and the top's model
       of the sweep starts with it.
   * - In-flight count
     - Stores from leaving the port to the acknowledgement, reads from the L2
       request to the end of the miss-table entry. A load counts only as an L2
       read.
   * - Drain of a recycled or invalidated number
     - A flush of every request that had left its port, then a zero count.
   * - Age order of the numbers
     - Every load or store at a port head with a mapped global ID marks its
       number each cycle, leaving or waiting. A new mapping is the most recent
       number.
   * - Global ID of a recycled number
     - Kept until the recycle ends, so every L2 request of the old number
       carries the old global ID.
   * - Invalidate-one-space
     - Drains its number, then sweeps, and keeps the mapping. Port 0 holds the
       packet until it has been carried out.
   * - Invalidate-all
     - First priority. It stops port grants and cancels installs until it
       issues in all four banks in one cycle.
   * - Reset pipeline
     - Reset by the pin at once, released through three stages to the top logic and every bank in the same cycle.
       Requests accepted before the reset takes effect are dropped without a
       response.
   * - Partition port budgets
     - 400 ps in and out against the partition clock.

RTL freeze
==========

The RTL is frozen at commit 070e6ad. Both levels were taken from that RTL to
GDS and through the sign-off command. A later change to ``rtl/``
needs a reason from a report, a review or a failing test, named in its commit
message.

Two changes of the top's RTL followed, each with the routed top's timing
report as its reason, and the partition's RTL is unchanged:

- The L2 request port is driven from a two-entry queue, so that
  ``l2_req_ready`` reaches no clock gate enable (commit 5a305f7).
- The port heads and store slots open their clock gates from registers, and the
  fill write's waiting flags sit beside the fill buffer (commit 1ec11f9).

After release 1.0 the L2 fill is registered at the pins and written to the fill
buffer a cycle later, with the routed top's hold misses at the fill buffer's
write pins as the reason (commit 99b65f0). The accept of a store is registered
beside the L2 request pins and releases the store's slot and acknowledgement
entry a cycle later, with run 15's setup misses from ``l2_req_ready`` into the
store buffer as the reason (commit 8404faf).

At freeze the partition outline is 185.328 x 93 um. The routed partition fills
54.6% of it (``runs/l1d_bank_signoff_verdict.txt``), so this outline can join
the locked limits. With it the strip is 795.312 x 150 um (5.30:1), with 8 um
channels, a 6 um west end and a 24 um east column.

Engineering changes
===================

A change after the RTL freeze leaves the frozen RTL, testbench, constraints and
flow scripts as they are, so that ``make`` keeps rebuilding the release byte for
byte. You make one as follows:

1. Write the RTL fix as a patch in ``eco/``, applied by ``make`` to a copy of
   ``rtl/``, and the testbench change as a patch of its own, written from this
   specification by someone other than the fix's author. Each extended run must
   fail on the frozen RTL and pass on the patched one.
2. Have the fix reviewed by a reader who has only the requirements, this
   specification and the patch.
3. Synthesize the patched RTL as the level's reference netlist.
4. Lay the level out by an ECO on its routed database, as below, or by a new
   run of the level's flow on the patched netlist, in a folder of its own, where
   the change adds clock gates.
5. Sign the level off with its own configuration, which has the release's
   limits and a ``[frozen]`` table against the release's layout.

An ECO on a routed database follows the changed registers' fan-in cones
(``scripts/eco_rectify.py``). Register names match between the routed netlist
and the patched RTL's synthesized netlist, and gate and net names do not. Both
netlists are simulated on the same values at every register output, macro
output and input port, and a register, clock gate, macro input or output port
whose input differs is changed. From each changed sink the patch walks back
through both netlists at once: where a routed cell has the synthesized cell's
function, with like pins swapped where that helps, the routed cell is kept and
rewired in place, or copied when another load still needs its old output; where
a synthesized net has an equal routed net, proved by a combinational
equivalence check of both cones, that net is read; elsewhere the synthesized
cell is copied. The patched netlist is then proved equal to the synthesized one
at every sink, group by group, and each group that the proof finds unequal is
walked again. The cells left without loads are removed.

The walk's patched netlist, the routed netlist with the proved patch laid in,
is then taken into the level's routed database by the place-and-route tool's
own ECO step, which pairs its cells with the routed ones by name and function:
cells and wires that still serve stay, the cells that the netlist no longer has
are removed, and the new cells go into free sites beside every start cell,
which stays FIRM throughout, so that none moves. The paths that the new cells
touch are repaired on placed and then on extracted wires, and late paths may
then take threshold swaps in each cell's footprint, start cells included, which
move no cell and leave the wires as they are; every swapped start cell counts
as resized. The fill is put back and the supplies connected.

On the partition the routes keep M6 inside release 1.2's abstract obstructions
there, which is what the top, routed over the four instances, relies on: the
rest of M6 is set as routing obstructions in strips one track (32 nm) high,
which the router spaces from as from narrow wires, and the clock trunks'
non-default rule is set aside for the routes and given back after them, so
that the clock keeps its wires. A check compares the changed partition's LEF
and M6 metal with release 1.2's abstract: size, pins and the obstructions below
M6 equal, and no M6 metal outside release 1.2's M6 obstructions. Once it
holds, the partition hands on release 1.2's LEF, which covers all of its M6
metal, with its own Liberty, netlist and parasitics; a LEF drawn from the ECO's
own wires would reach past release 1.2's obstructions onto the top's spacing.
The top's layout ECO then runs on its own routed database with those views. A level is laid out anew instead when its change adds clock gates,
which only the clock tree builder balances.

The ECO's budget is derived before the layout from the walk: the patch's cells
added and removed are the most that the layout may add and remove for the
patch, the repair's buffers come on top of them, start cells may be resized
only by threshold swaps, none may move, and the nets rerouted are at most every
signal net on the partition (its own routes) and the patch's touched nets and
the nets beside them on the top.

Release 1.3 holds four changes (design review, section Changes after release
1.2):

======  =========  ==========================================  ==================================
Change  Level      Fix                                         Layout
======  =========  ==========================================  ==================================
E1      partition  a way hits only while it has a valid        release 1.3: new run; the layout
                   sector or a pending sector that no store    ECO of run 28 (below), signed off,
                   has poisoned                                not yet cut as a release
E2      top        the miss table keeps an offered entry that  release 1.3: new run, with E3 and
                   no read took                                E4; the layout ECO of run 28 on
                                                               release 1.2's top, not yet cut
E3      top        new global IDs are taken up round-robin     new run: its pointer joins a scan
                   over the ports                              chain
E4      top        clock gates on the fill buffer's read and   new run: the tree builder places
                   write clocks                                and balances the gates
======  =========  ==========================================  ==================================

Both new runs keep release 1.2's outline, ports and pin shapes, which
sign-off's ``[frozen]`` check compares. ``runs/eco_26_release_1_3.rst``
records the first layout ECO of E1, cut at the hit nets, which failed the
equivalence check, and both new runs.

The layout ECOs of run 28 (``make eco-bank-final`` and ``make eco-top-final``,
judged by ``signoff/l1d_bank_layout_eco.toml`` and ``signoff/l1d_layout_eco.toml``,
``runs/eco_28_layout_ecos.rst``) have these budgets, derived by the walk before
the layout, and these counts; run 27, the partition's first layout ECO by the
walk's own table, is in ``runs/eco_27_partition_layout_eco.rst``:

=========================  ==========================  ===========================  ==========================  ==========================
Item                       Partition budget (the       Partition, run 28            Top budget (the walk of     Top, run 28 (sign-off's
                           walk of E1)                 (sign-off's ``[frozen]``)    E2)                         ``[frozen]``)
=========================  ==========================  ===========================  ==========================  ==========================
Cells added                the patch's 1,871, and the  886                          the patch's 121, and the    36
                           repair's buffers                                         repair's buffers
Cells removed              1,639                       179                          100                         9
Start cells resized        threshold swaps alone       269                          0 (no swaps)                0
Start cells moved          0                           0                            0                           0
Nets rerouted              every signal net (16,238)   2,412                        the 333 touched nets and    111
                                                                                    their neighbours
=========================  ==========================  ===========================  ==========================  ==========================

Points not settled yet
======================

- The top's spine ran out of horizontal track on its first route at freeze
  (``runs/top_06_first_route.rst``). With the partition's data pins by byte,
  M6 open over the partitions and placement padding it routes clean
  (``runs/top_07_spine_congestion.rst``). On run 19 the detailed route has no
  violations, but the global router leaves 5,254 tracks of overflow after the
  clock tree, where the design review asks for none (R8,
  ``runs/top_17_field_congestion.rst``). The cut counts of the spine section
  were estimates that the placement exceeds by about half.
- The mean clock arrival at the top's registers is 402.1 ps at SS on run 21
  (485.1 ps on run 19), against the top's own target of 381 ps, because the
  tree waits for the far partitions, and the 5% derates on that depth take
  about 40 ps from every path across the levels. The attempts are in
  ``runs/top_18_clock_attempts.rst`` and ``runs/top_21_hold_and_clock.rst``.
- Crosstalk is neither repaired nor analysed at either level, so no timing
  figure of the block includes coupling delay.
- The sustained rate against the queue depth was measured at depth 2, 4 and 8
  with one seed each (``runs/queue_depth_rate.rst``). Depths 3, 5, 6 and 7
  were not run.

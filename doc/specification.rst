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
slice each, and holds 64 sectors. Its row is the L2 read ID.

Load hit pipeline
=================

============ ============= ============================================= ===========================================
Cycle        Place         Work                                          Register at the end of the cycle
============ ============= ============================================= ===========================================
C0           top, port     pins                                          port skid buffer (two entries)
C1           top           translate the global ID, decode the bank,     port request buses, per-bank command
                           update the queue model, choose each bank's    registers, write-data and install bus
                           operation, book the response slot             register
C2           spine         transport to the bank                         bank input register, queue writes
C3           bank          tag macros read the set (an install writes    tag macro outputs
                           its tag entry instead)
C4           bank          compare, parity, number, permission, read and data macro outputs, state flops
                           update the state, select the way, data macro
                           read or write
C5           bank          depth multiplexer of the two halves, partial  bank response register, event register
                           store merge and write-back
C6           spine, top    transport, response multiplexer of each port  port response register
============ ============= ============================================= ===========================================

A load hit takes exactly 6 cycles from the port register (end of C0) to the
port response register (end of C6) when nothing stands in its way. The
testbench measures it on the RTL and on every netlist. The bank
input register holds the operation that the top issued, which is either the
head of a port's queue, the port's request bus directly (a bypass), a fill
install, a forced sweep step or an invalidate-all.

All line state is read and written in C4. This covers the valid, pending and
poison bits, the pseudo-LRU bits and the allocation registers. Each operation's
C4 follows the C4 of the operation before it by one cycle, and the flops are
written at the end of C4, so every operation sees the updates of every earlier
one without a forwarding path.

A store with a partial byte mask that hits reads the sector in C4, merges the
new bytes in C5 and writes the sector back in C5. The top leaves the bank's
next issue slot empty after any partial store, because the write-back uses the
data macros in the cycle in which that slot would read them. A store whose mask
is all ones writes in C4 and needs no empty slot.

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
     - Two-entry skid buffer of one request port, with a registered ready.
       Four instances.
   * - ``l1d_context``
     - Context table of 16 entries (global ID, mapped flag, LRU order,
       in-flight count), recycling and the blocks on waiting global IDs.
   * - ``l1d_request_xbar``
     - Queue model, choice of each bank's operation, port store registers,
       request buses, bank commands and the write-data and install bus.
   * - ``l1d_response_xbar``
     - Response multiplexer of each port over the four banks and the top's own
       responses, with the response slot bookings.
   * - ``l1d_miss_table``
     - 64 entries, one for each outstanding L2 read. The entry number is the L2
       read ID and the fill buffer row.
   * - ``l1d_fill_buffer``
     - Four ``l1d_fill_ram`` wrappers and the staging register for fill data.
   * - ``l1d_l2_if``
     - One event FIFO for each bank, a round-robin merge into the L2 request
       port, the store-data buffer of 8 slots, and fill input.
   * - ``l1d_control``
     - Control packets, the sweep scheduler and the sweep interval register.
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
``QUEUE_DEPTH`` entries deep (planned 4, accepted 2 to 8). An entry holds the
store flag, the response tag, the address tag, set, sector and local number of
a request. Store data is not queued. The top keeps one counter for each queue,
16 in all, that follows the bank exactly, since the bank writes and pops its
queues only when the top tells it to.

In C1 each port's skid buffer head is a candidate, and its bank is address bits
[8:7]. The head leaves the port, and the port's request bus register is written
with it, when its global ID has been translated to a local number that is not
blocked and one of these holds:

- The bank grants it in this cycle straight from the bus, which is allowed
  when the port's queue in that bank is empty (a bypass).
- The port's queue in that bank has room, and the request is written into it
  (``req_enq``).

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

1. a fill install, which has the first claim on the bank's slot
2. a forced sweep step, when the sweep scheduler asks for one
3. a port request, chosen round-robin among the ports that have a queued head
   or a bypass candidate for this bank

A port request is granted only when all of these hold:

- The port has no other load granted in this cycle, so its response slot 5
  cycles later is unique.
- The port's response slot 5 cycles later is not held for a top response.
- No other store or install uses the write-data and install bus in this cycle,
  in any bank.
- This slot is not the empty slot after a partial store in this bank.
- The bank's event FIFO has room for the event that the operation may produce
  (loads and stores).
- A store needs a free slot in the store-data buffer.

Store data
----------

Each port holds the data of at most one queued store in its port store
register. A second store waits at the port head until the first has issued.
When a store issues, its data and byte mask go onto the write-data bus and into
a free slot of the store-data buffer, which keeps them until the L2 accepts the
store.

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
response register exactly 5 cycles after its grant in C1. The top sends the
other responses itself: miss data from the fill buffer, store
acknowledgements and control acknowledgements. A top response takes the port's
response register in a cycle in which no bank response arrives for that port.
Once a top response has waited 4 cycles, it blocks the load grants of its port
in C1, so the slot 5 cycles later is free for it. A stream of hits on one port
therefore cannot hold back a miss response on that port.

Every request gets exactly one response on its own port, with its own tag.
Responses on one port can come in any order, since loads that hit overtake
earlier misses.

Bank operations
===============

Lookup
------

Way *w* of the set matches a request when its effective tag equals the
request's {tag, local number} and the way has at least one valid or pending
sector. The effective tag of a way is the tag in its allocation register when
one is live for that set and way, and otherwise the macro entry, provided that
its parity is good. An allocation register replaces its way's macro entry, so
the old tag in the macro cannot match after the way has been given to a new
line.

Note that the tag macros hold unknown contents after power-up. A way with no
valid or pending sector never matches, and its parity result has nothing to
act on, so these contents have no effect.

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

Any access that matches a way touches the set's pseudo-LRU bits. A bank
operation produces at most one event, so a bank produces at most one event a
cycle.

Load hits and permissions
-------------------------

A load hit (a way matches and the sector is valid) on a line with read
permission returns the sector with status OK. A load hit on a line without read
permission returns status permission fault with zero data and changes no state.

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
accepted on any port after that acknowledgement therefore sees the store.

Fill install
------------

A fill for a read with install comes back to the bank as an install operation
with set, way, sector, tag, local number, permissions and two flags. In C3 the
install writes the tag entry {tag, local number, permissions, parity} into its
way's macro at its set. A primary fill writes its tag in every case, also when
it had an L2 error or its sector was poisoned, and frees its allocation
register. In C4 the install writes the data and sets the valid bit only when
the sector is pending, is not poisoned and the fill had no error. In every case
it clears the sector's pending and poison bits.

Tag parity errors
-----------------

A macro entry with bad parity matches nothing. In the same C4 the bank clears
its way's valid bits and poisons its pending sectors, and the access carries on
as if the entry were absent. The error is not reported at the ports. The next
access to the line misses and reads it again from the L2.

Sweep step
----------

A sweep clears every line of one local number in a bank. The top starts it
with ``sweep_start``, which loads the number and sets the bank's set counter to
0. A sweep step reads the four tags of the current set in C3, and in C4 clears
the valid bits of every way whose effective tag has the swept number and
poisons that way's pending sectors. The counter then advances, and after the
step for set 31 the bank pulses ``sweep_done`` once. While a sweep runs, the
bank takes a step in every slot in which the top issued nothing, and in every
slot with ``sweep_force``. Steps in idle slots do not disturb the top's queue model,
because the top issued nothing there.

Invalidate-all
--------------

Invalidate-all is a bank operation that in C4 clears every valid bit and
poisons every pending sector. The allocation registers are kept. Each is freed
later by its primary fill, which still writes its tag.

Misses, L2 and the fill buffer
==============================

Every bank event goes into that bank's event FIFO in the top (depth 4 or more).
The FIFOs are merged round-robin into the L2 request port, so the events of one
bank reach the L2 in issue order, and requests to one address are ordered at
the L2. A read takes a free miss-table entry when it goes out, and the entry
number is the L2 read ID. While no entry is free, the read waits at the head.
A store goes out with its data from the store-data buffer, and the slot is freed
when the L2 accepts it.

A miss-table entry holds the port, response tag, bank, set, way, sector,
address tag, local number, the install and primary flags, the allocation
register number and its own state.

The fill port accepts a fill whenever ``l2_fill_ready`` is high, and writes its
data into the fill buffer row given by its ID. A fill whose ID is not
outstanding is accepted and dropped. The top answers each miss from the fill
buffer with this status:

- L2 error, when the fill has ``l2_fill_err``
- permission fault, when the fill lacks read permission
- OK with the data otherwise

A load miss is checked for read permission in the same way as a hit. Data is
zero whenever the status is not OK.

An entry for a read with install also sends an install to its bank on the
write-data and install bus, error fills included (with the drop flag set). An
install has the first claim on its bank's slot. An entry is freed when its
response has been sent and its install, if any, has issued. That also ends its
local number's in-flight count. The fill buffer has one read port, which the
miss responses and the installs share.

Context table and recycling
===========================

The context table has 16 entries, one for each local number. An entry holds
the global ID, a mapped flag, its place in the LRU order and an in-flight
count. The count runs for each request from its translation until its response
has been sent and any fill has been installed or dropped, and for a store until
its acknowledgement.

A global ID that is not mapped takes a free local number. When none is free,
the least recently used mapped number is recycled:

1. Its mapping is removed at once.
2. When its in-flight count reaches zero, the top starts a sweep of that number
   in all four banks.
3. When every bank has pulsed ``sweep_done``, the number is mapped to the new
   global ID.

Requests for the new global ID wait at their port head until then. Only one
recycle or invalidate runs at a time. A local number is therefore never reused
before its sweep has finished and its misses have drained.

While a sweep runs, the sweep scheduler forces a step in each bank at least
every *N* cycles, counting only cycles in which the bank had no idle slot. *N*
is the sweep interval, 1 to 8, set by a control packet. A sweep therefore ends
within about 32 *N* cycles of its start.

Control packets
===============

A control packet is a request with the control opcode on port 0. Its command
is in address bits [1:0]. A packet waits at port 0's head until it can be
carried out, and its acknowledgement is an ordinary response with the packet's
tag.

- Invalidate-all issues the invalidate-all operation in all four banks in one
  cycle and is acknowledged once it has issued.
- Invalidate-one-space takes the global ID from the packet. Requests for that
  ID wait at their port heads. When its number's in-flight count is zero, the
  top sweeps all banks, and the packet is acknowledged when every bank has
  pulsed ``sweep_done``. The mapping is kept. A global ID that is not mapped is
  acknowledged at once.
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
``rst_n`` goes through a reset pipeline of two or three flop stages to all top
logic and to each bank's ``rst_n``. While any level is in reset, every
``req{p}_ready`` and ``l2_fill_ready`` is low. These rise only after the last
stage has released, so no port accepts a transfer while the logic behind it is
in reset.

A reset clears the bank's valid, pending and poison bits, pseudo-LRU bits,
allocation registers, queue pointers, pipeline valid bits and sweep state. In
the top it clears the skid buffers, queue counters, context table, miss table,
event FIFOs, store registers and store-data buffer, response registers and
booked slots, and sets the sweep interval to 8. The macro contents are not
reset.

The L2 is reset with the cache and returns no fill for a read sent before the
reset. A fill whose ID is not outstanding is dropped, which covers a stale
fill only until a new read takes its ID. After the reset the cache is empty, every global ID is unmapped
and every local number is free. The first request that is accepted is handled
like any other and misses.

Protocol models
===============

Two protocol models cover the miss, store and context rules. One follows the
messages between the banks, the miss table, the context table and the L2, and
treats a message that a state does not expect as an error. The other follows
the bank pipeline cycle by cycle, with its state flops, allocation registers
and queues. They must show that one way holds one line, that no tag appears
twice in a set, that no load hits a line filled for another global ID, that no
local number is reused before its sweep and drain, that one port's requests to
one address keep their order, and that nothing deadlocks. ``make model`` runs
them. No result is recorded here yet.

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
uses bits [39:32]. The chains are stitched by location after placement. In the
RTL a partition's ``scan_out`` is tied low. The shift mode drives ``test_mode``
and ``scan_en`` high. Every clock gate is open in shift, since its SE pin is
connected to ``scan_en``. The longest chain is in the top, at about 1,800 flops
(estimate).

Clock gating
============

``l1d_clock_gate`` wraps ``ICGx1_ASAP7_75t_R`` (pins CLK, ENA, SE, GCLK). It
gates these groups:

- each queue entry of a bank, enabled by its write
- the C3, C4 and C5 pipeline data registers of a bank, enabled by the stage's
  valid bit, and the bank's response data register
- the staging register of the fill buffer in the top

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

The partition core is sized so that its cells, taps and macros fill 54% of it.

======================================================== =================
Item                                                      Area (um²)
======================================================== =================
8 data macros, 16.72 x 42.00                              5,618
4 tag macros, 6.08 x 11.20                                272
about 4,240 scan flops at 0.3645 (SDFHx1)                 1,545 (estimate)
about 19,760 other cells at 0.09 on average               1,778 (estimate)
taps, one in every 25 um of each row                      100 (estimate)
total                                                     9,313
======================================================== =================

At 54% the core needs 17,246 um², and 93 um of height gives a partition about
185 um wide. The strip is then about 794 x 150 um, an aspect of 5.3:1. Each
step of ``QUEUE_DEPTH`` adds 220 flops to a partition and about 2 um to its
width (estimate).

The data macro row sets the narrowest partition. Four pairs of macros, each
two macros (33.44 um) with a 10 um channel between them, and a 2 um halo at
each end make about 178 um, which gives 5.1:1. A partition of 211 um makes the
strip 900 um long and reaches 6:1. The queue depth and the synthesized area
must keep the partition width between these two bounds.

Inside a partition
------------------

The eight data macros form one row along the north edge. They are paired by
slice, with half 0 mirrored and half 1 not, so that each pair's pins (left
edge, M4) face a shared 10 um channel. The depth multiplexer of each slice sits
at the mouth of its channel. The row with its halo takes about 44 um, leaving
a logic band of about 49 um. The four tag macros sit in the middle of the logic
band. The queues, the issue stage and the response register sit along the south
edge, where all the partition's pins are (M5). A partition has about 930 pins,
5 to the um.

A partition routes signals on M1 to M6.

The top and the spine
---------------------

The four partition abstracts stand in a row. The fill buffer stands two by two
in the east column, about 21 x 60 um with halos, beside the ``l2_fill`` pins,
so that no macro blocks the spine. The port pins, both crossbars, the context
table and the miss table sit in a cluster under bank 2, spread over the whole
load/store pin field. The field is interleaved by byte across the four ports.
Each byte slice of both crossbars then sits over its own
pins, and no port's data crosses the field. The order of the pins is given in
the integration notes.

The top routes signals on M1 to M7, and the spine's east-west wires use the
horizontal layers M2, M4 and M6.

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
     - 342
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
   * - Response bus
     - 269 a bank
     - bank and cluster
   * - Event bus
     - 64 a bank
     - bank and cluster
   * - Partition scan chains
     - 16 a bank
     - west edge and the bank
   * - Top scan chains
     - 16
     - west edge and the cluster
   * - L2 request port
     - 357
     - cluster and east edge
   * - Fill port control (valid, ready, ID, permissions, error)
     - 11
     - east edge and cluster
   * - Fill buffer read data and read control
     - 256 + 7
     - east column and cluster

Three cuts are counted. The west cut, at the channel between banks 1 and 2,
carries everything for banks 0 and 1 and the scan chains of banks 2 and 3 and
the top. The east cut, at the channel between banks 2 and 3, carries everything
for bank 3 and the east column. The middle cut lies at the middle of the field.
A byte-sliced bus crosses it with the half of its bytes that lie on the other
side. For example, bytes 16 to 31 of the responses of banks 0 and 1 cross it
eastward. A partition's scan pins are at the east end of its pin row.

============================= ========= ========= ========
Wires in the cut (estimate)   West      Middle    East
============================= ========= ========= ========
Shared buses                  568       568       568
Bank commands, sweep done     26        26        13
Responses                     538       422       269
Events                        128       128       64
L2 request and fill           0         272       631
Scan chains                   48        48        16
Total                         1,308     1,464     1,561
============================= ========= ========= ========

The middle column assumes that the store-data buffer is byte-sliced under the
field, and that bank 2's response and write-data pins stand over the byte
slices of the field.

Spine tracks
------------

=========== ============ ============== ======= ===============
Layer       Pitch (um)   Tracks per um  Share   Usable per um
=========== ============ ============== ======= ===============
M2          0.036        22.2           20%     4.4
M4          0.048        20.8           70%     14.6
M6          0.064        15.6           65%     10.2
All three                                       29.2
=========== ============ ============== ======= ===============

M2 has seven tracks in each 0.27 um row, and the one on the row's supply rail is
not counted. The widest cut, the east cut with 1,561 wires, needs about
53.5 um of the 57 um spine on all three layers. On M4 and M6 alone (24.8 tracks
per um) it would need 63 um, so the east cut depends on the M2 share. The
margin is smaller than in the earlier plan (1,350 wires in about 45 um),
because the request buses are now broadcast and the write-data bus also carries
the install fields. The first global route of the top checks it.

Pin fields
----------

The load/store field holds 2,532 pins, 632 for each port and the four clock,
reset and test-mode pins. One vertical layer at every other track would hold
10.4 pins to the um (M5), which is too few for a field under bank 2. The pins
therefore
alternate between M3 and M5 at a pitch of 0.096 um, which makes the field
243 um wide. The 624 L2 pins are on the east edge, on M6 beside the fill
buffer macros and on M4 and M6 elsewhere. The scan pins and ``scan_en`` are
on the west edge, within the spine.

Power grid and IR drop
----------------------

A partition's grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps
are its supply pins. The top has its own rails and straps in the spine, M8 and
M9 over the whole strip, and via stacks onto every partition M6 strap. The
chip's bumps feed each rail on M9 every 40 um in x and y. Signals never use M8
or M9.

The specification's limit for static IR drop is 3% per rail for the block.
Because the drops of the two levels add, the limit is split into 0.6% inside a
partition, which is fed on all its M6 straps, and 2.4% from the bumps to the
partition pins and the top's cells.

The macro powers at full rate are 3 mW for each ``fakeram_256x64``, 1 mW for
each ``fakeram_32x46`` and 2 mW for each ``fakeregfile_64x64``. The macros of
the block draw 120 mW. A partition draws about 33 mW with its logic, and the
block about 145 mW (estimates). The data macro row draws about 3 W/mm², which
is why the top places dense M8 and M9 straps over it.

Timing budgets
==============

Port budgets count from the mean clock arrival at the registers of the level.

=============================== ============ ============== ==============
Ports                           Mode         Input delay    Output delay
=============================== ============ ============== ==============
top, ``l2_*``                   func         475 ps         475 ps
top, load/store and other pins  func         380 ps         380 ps
top, every pin                  shift        3 ns           3 ns
partition, every pin            func         330 ps         330 ps
partition, every pin            shift        3 ns           3 ns
=============================== ============ ============== ==============

Minimum delays are zero. The partition's budgets come from the spine
transport. Cycle C2 runs from a top register in the cluster to the bank input
register, and cycle C6 runs from the bank response register to the port
response register. Out of the 922 ps that a cycle leaves after setup
uncertainty, the top needs about 330 ps for its part (estimate). This is about
60 ps from clock to output of the sending flop, about 200 ps for up to 400 um
of buffered M4 wire between the far end of the field and the far bank's pins,
and about 70 ps for the broadcast fan-out or the response multiplexer and the
clock skew between the levels. The partition keeps the other 592 ps for its
path from a pin to its first register, or from its last register to a pin.
That path is short, because the pins are along the south edge beside the
queues and the response register. In shift the partition takes the top's
3 ns. The spine adds up to about 0.5 ns on the scan paths of the farthest
partition, which the 10 ns period absorbs. Flat timing across both levels
checks the sums.

The slow paths expected at SS are these:

- C1, with lookup of the context table, the response slot booking and the
  choice of each bank's operation
- C4, with the tag macro's clock to output (218 ps with a 10% derate), the
  compare and the address to the farthest data macro
- C2 and C6, with the spine transport

The target for the first placement is a worst setup slack at SS no worse than
-48 ps (5% of the period), with scan flops, clock gates, 5% OCV and uncertainty
included. The specification's limit on SLVT cells is 25% of the instances at
each level.

Expected size
=============

The figures below are estimates from the structures of this specification. The
cell counts at first synthesis will replace them.

================================================ ===============
Partition flops                                  Count
================================================ ===============
valid, pending and poison bits                   1,536
pseudo-LRU bits                                  96
allocation registers, 4 x 49                     196
request queues, 16 x 55, and pointers            904
bank input register                              about 400
C3 and C4 registers                              about 760
response and event registers                     333
sweep engine                                     about 11
total                                            about 4,240
================================================ ===============

A partition is about 24,000 cells. The specification's ceiling is 48,000.

================================================ ===============
Top flops                                        Count
================================================ ===============
skid buffers, 4 x 2 x 363                        2,904
port store registers, 4 x 288                    1,152
request bus, command and write-data registers    606
store-data buffer, 8 x 288                       2,304
event FIFOs, 4 x 4 x 64                          1,024
miss table, 64 x about 67                        4,288
context table, 16 x 29                           464
port response registers, 4 x 267                 1,068
fill staging register                            267
queue model, control and reset (estimate)        200
total                                            about 14,300
================================================ ===============

The top's count is higher than the earlier plan's 10,000 to 11,000 flops,
because the port store registers and the store-data buffer were added. Spine
repeaters and hold buffers at the 52 macros' inputs come on top after
placement. The top's cell count depends on how its held registers are built.
With a hold multiplexer in front of every flop that keeps its value (about
12,000), the top comes to about 36,000 cells, above the specification's
ceiling of 32,000. With those register groups clock-gated, it comes to about
24,000 (rough estimates). The first synthesis of the top decides this.

Decisions settled here
======================

The earlier plan left these points open, or settled them in a way that a
review showed to fail. The design review table gives the failing cases.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Settled as
   * - Bank request queue
     - One queue for each source port in each bank, with the top's exact count
       model, in place of one FIFO for each bank.
   * - When a new tag reaches the tag macro
     - It stays in its allocation register until its primary fill writes it.
       Every primary fill writes its tag and frees its register, also when the
       data is dropped.
   * - Which tag a lookup compares
     - The allocation register replaces its way's macro entry, and a way
       matches only with a valid or pending sector.
   * - Allocation registers at invalidate-all
     - Kept, and freed by their primary fills.
   * - When a store is acknowledged
     - After the L2 accepts it. A denied store is acknowledged when its event
       reaches the head of the event FIFO.
   * - Permission failures
     - A load without read permission, hit or miss, gets status permission
       fault and zero data. A store to a valid sector without write permission
       writes nothing, is not sent and gets status permission fault.
   * - Tag parity errors
     - The entry matches nothing, its way's valid bits are cleared and its
       pending sectors are poisoned. Nothing is reported.
   * - Control packets on ports 1 to 3, reserved opcode, fourth command
     - Answered with status refused, with no effect.
   * - Status codes
     - OK (0), L2 error (1), permission fault (2) and refused (3).
   * - Sweep rate
     - The sweep interval register, 1 to 8 cycles, reset to 8 and set by a
       control packet.
   * - Invalidate-one-space
     - Waits for its number to drain, then sweeps, and keeps the mapping.
   * - Store data
     - One queued store for each port, and a store-data buffer of 8 slots.
   * - Partition port budgets
     - 330 ps in and out against the partition clock.

Points not settled yet
======================

- The reset pipeline has two or three stages, so the cycle in which the ready
  outputs rise after ``rst_n`` is released is not fixed. A testbench must wait
  for ready.
- The rule for a sweep step that reads a tag entry with bad parity is not
  given.
- The top's cell count may exceed its ceiling unless the held register groups
  of the top (skid buffers, store registers, store-data buffer, event FIFOs and
  miss table) are clock-gated.
- The widest spine cut has a margin of about 3.5 um. If the first global route
  overflows east of the cluster, the store-data buffer can be placed beside the
  east column and fed from the write-data bus register, which already crosses
  that cut. This takes 288 wires out of the east cut and 144 out of the
  middle.
- The partition pin order groups each bus. Bank 2's response data and part of
  its write data then stand east of the middle of the field, away from their
  byte slices, which adds about 180 wires to the middle cut (estimate) and
  leaves it about 1 um of margin. Interleaving the partition's data pins by
  byte, in the order of the field, would remove them.

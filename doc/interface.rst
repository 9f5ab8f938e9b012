=====================
Zeolite-L1D interface
=====================

This document gives what you see at the pins of the cache ``l1d`` and, for
integration of the hardened partitions, at the pins of ``l1d_bank``. The
internal rules behind it are in the specification.

Every signal is synchronous to the rising edge of ``clk``. Buses are packed
vectors with bit 0 as the least significant bit. Byte *i* of a 256-bit data bus
is bits [8i+7:8i], and bit *i* of a 32-bit mask belongs to byte *i*.

Ports of l1d
============

Clock, reset and test
---------------------

============= ===== ===== ====================================================
Pin           Dir   Width Function
============= ===== ===== ====================================================
``clk``       in    1     functional clock
``scan_clk``  in    1     shift clock
``rst_n``     in    1     synchronous reset, active low
``test_mode`` in    1     high selects ``scan_clk`` at the clock root
``scan_en``   in    1     high shifts every scan chain and opens every clock gate
``scan_in``   in    40    chain inputs, [8b+7:8b] for partition *b*, [39:32] for
                          the top
``scan_out``  out   40    chain outputs, numbered as ``scan_in``
============= ===== ===== ====================================================

Load/store request ports
------------------------

There are four request ports, *p* = 0 to 3.

===================== ===== ===== ===================================================
Pin                   Dir   Width Function
===================== ===== ===== ===================================================
``req{p}_valid``      in    1     a request is presented
``req{p}_ready``      out   1     the port can accept a request (register output)
``req{p}_op``         in    2     opcode
``req{p}_vaddr``      in    49    virtual byte address, or the command of a control
                                  packet in bits [1:0]
``req{p}_gid``        in    16    global address-space ID, or the space to
                                  invalidate
``req{p}_wdata``      in    256   store data, or the sweep interval in bits [3:0]
``req{p}_wmask``      in    32    store byte mask
``req{p}_tag``        in    8     tag, returned with the response
===================== ===== ===== ===================================================

Load/store response ports
-------------------------

===================== ===== ===== ===================================================
Pin                   Dir   Width Function
===================== ===== ===== ===================================================
``rsp{p}_valid``      out   1     one-cycle pulse for each response, with no ready
``rsp{p}_data``       out   256   load data
``rsp{p}_tag``        out   8     the request's tag
``rsp{p}_status``     out   2     status
===================== ===== ===== ===================================================

The load/store unit must accept every response in the cycle in which it is
valid.

L2 request port
---------------

===================== ===== ===== ===================================================
Pin                   Dir   Width Function
===================== ===== ===== ===================================================
``l2_req_valid``      out   1     a request is presented
``l2_req_ready``      in    1     the L2 accepts it
``l2_req_op``         out   1     L2 opcode
``l2_req_addr``       out   44    sector address, virtual address bits [48:5]
``l2_req_gid``        out   16    global ID of the request that caused it
``l2_req_id``         out   6     read ID, the miss-table entry (0 for stores)
``l2_req_wdata``      out   256   store data as received, zero for reads
``l2_req_wmask``      out   32    store byte mask as received, zero for reads
===================== ===== ===== ===================================================

The request outputs come from a two-entry request queue in the cache, through a
2:1 multiplexer after its registers. ``l2_req_ready`` only advances that queue
and sets a register that releases an accepted store one cycle later, so a
request can be presented in every cycle while the L2 keeps ready high.

L2 fill port
------------

===================== ===== ===== ===================================================
Pin                   Dir   Width Function
===================== ===== ===== ===================================================
``l2_fill_valid``     in    1     a fill is presented
``l2_fill_ready``     out   1     the cache accepts it
``l2_fill_id``        in    6     read ID of the request it answers
``l2_fill_data``      in    256   sector data
``l2_fill_perm``      in    2     [0] read and [1] write permission of the line
``l2_fill_err``       in    1     the L2 had an error and the data is bad
===================== ===== ===== ===================================================

Encodings
---------

============ =================================================
``req_op``   Request
============ =================================================
0            load
1            store
2            control packet
3            reserved, refused
============ =================================================

=============== ========================================================
Command         Control packet on port 0, in ``req0_vaddr[1:0]``
=============== ========================================================
0               invalidate all
1               invalidate one space, the global ID in ``req0_gid``
2               set the sweep interval from ``req0_wdata[3:0]``
3               reserved, refused
=============== ========================================================

=========== =================== ==========================================
Status      Name                Meaning
=========== =================== ==========================================
0           OK                  done, with data for a load
1           L2 error            the fill for this load had ``l2_fill_err``
2           permission fault    the line lacks the permission the request
                                needs, or the store was not performed
3           refused             the request is not supported and did nothing
=========== =================== ==========================================

============== ===================================================
``l2_req_op``  L2 request
============== ===================================================
0              read one sector
1              write-through store of the masked bytes of a sector
============== ===================================================

Transfers
=========

A transfer takes place at each rising edge of ``clk`` at which valid and ready
are both high. ``req{p}_ready`` is a register output and never depends on
``req{p}_valid`` in the same cycle. Ready is low only while the logic is in
reset, while the port's skid buffer is full, and in the store cases of section
Stores at the ports. The cache puts no rule on a request that has not been
accepted, so the load/store unit and the L2 may change or withdraw it. Only the
fields at the transfer count. In a cycle in which a port's valid is low, you
can leave its other fields unknown. A ready load/store port loads them into a
free entry in every cycle but keeps them only at a transfer. The cache itself
holds an L2 request unchanged from the cycle in which it presents it until the
L2 accepts it.

``l2_fill_ready`` is high in every cycle out of reset in this design, but the
L2 must still wait for it. When the L2 holds ``l2_req_ready`` low, the request
queue and then the bank event FIFOs fill up, and the banks concerned stop
taking loads and stores, hits included, until the L2 takes requests again.

The fill inputs go only into registers beside the pins. The cache takes
``l2_fill_data`` into them in every cycle and the other fill fields at a
transfer, and writes the fill into its fill buffer in the next cycle. The L2
therefore need not hold a fill after its transfer, and you can leave the fill
fields unknown while ``l2_fill_valid`` is low. The register adds one cycle
between a fill and the response of its load (specification, section Fill
write).

Stores at the ports
-------------------

Each port has two store-data slots of its own. The cache takes a store's data
and mask into one of them in the cycle of its transfer, and frees the slot one
cycle after the L2 accepts the store, or when the store is denied.
``req{p}_ready`` falls in the cycle after a store's transfer and stays low
until that store has left the port, at least one cycle. It also stays low while
both of the port's slots are busy, which bounds one port's store rate
(specification, section Store path). A port with two stores held by the L2
accepts no request of any kind, loads included, until the L2 has taken one of
them and its slot is free. A port that sends no store keeps ready high while
its skid buffer has room. A store with an all-zero mask is legal, changes no
byte and goes to the L2 with mask 0 like any other store.

Responses
=========

Every request accepted on a port gets exactly one response on that port, with
the request's tag. Responses on one port can come in any order, and loads that
hit overtake earlier misses. The cache does not check tags, so the load/store
unit must keep the tags of a port's outstanding requests distinct if it needs
to tell their responses apart. ``rsp{p}_data`` means something only in a cycle
in which ``rsp{p}_valid`` is high. It is zero then for every response other
than a load with status OK. Between responses it holds whatever was last
loaded, which can be a bank's idle output, and you must not use it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - Request
     - Case
     - Status
     - Response sent
   * - Load
     - hit on a line with read permission
     - 0
     - from the bank
   * - Load
     - hit on a line without read permission
     - 2
     - from the bank
   * - Load
     - miss, fill with ``l2_fill_err``
     - 1
     - after the fill
   * - Load
     - miss, fill without read permission (``l2_fill_perm[0]`` low)
     - 2
     - after the fill
   * - Load
     - miss, any other fill
     - 0
     - after the fill, with its data
   * - Store
     - hit on a valid sector of a line without write permission
     - 2
     - when its event reaches the head of the bank's event FIFO, with no L2
       request
   * - Store
     - any other case
     - 0
     - after its L2 request has been accepted
   * - Control on port 0
     - commands 0, 1 and 2
     - 0
     - as given under Control packets
   * - Control on port 0
     - command 3
     - 3
     - from the top
   * - Control on ports 1 to 3
     - any command
     - 3
     - from the top
   * - Reserved opcode
     - any port
     - 3
     - from the top

A load that hits with nothing in its way answers in exactly 6 cycles from the
port register to the port response register. If it is accepted at edge *t*,
``rsp{p}_valid`` is driven from edge *t* + 6 and sampled by the load/store unit
at edge *t* + 7. Nothing is in its way when its global ID has a local number,
its port has no queued request in that bank, no invalidate-all is pending, no
fill install, forced sweep step or other port takes the bank's slot, the slot
does not follow a partial store in that bank, no top response of that port has
waited 4 cycles, and the bank's event FIFO has room.

A store that misses, or that meets a pending sector, is sent to the L2 and
acknowledged with status OK even if the L2 refuses it, because the L2 sends no
response to a store.

A tag parity error in the cache is not reported. The access behaves as a miss
and reads the sector again from the L2.

Permissions
-----------

A line that the cache holds has the permissions that the L2 returned with the
fill of the read that allocated it, also when that fill had ``l2_fill_err``.
Until that fill arrives, a sector of the line that an earlier fill has made
valid is checked against the permissions of the latest fill of the line. Later
fills of other sectors do not change the line's permissions. The L2 should
return the same permissions for every sector of a line. Where it does not, the
rule above gives the outcome.

L2 requests
-----------

A load miss sends one read (``l2_req_op`` 0) with its own read ID and zero
data and mask. The ID is taken when the read enters the request queue, which
can be while another request is presented, and it stays outstanding until its
fill has been accepted. The L2 therefore cannot tell which IDs are free, and
must send a fill only for a read that it has accepted. A store that is
performed or forwarded sends one write-through store (``l2_req_op`` 1) with
ID 0 and the request's data and mask unchanged. A denied store sends
nothing. Requests from one bank reach the L2 in the order in which the bank ran
them. The L2 must perform the requests to one sector in the order in which it
accepts them. The L2 returns exactly one fill for each read, in any order, and
none for a store.

``l2_req_gid`` carries the global ID that the request's local number had when
the request was made. A number being recycled keeps its old global ID until
its recycle has ended, so the requests of the old space that are still on
their way carry the old ID.

Order and conflicts
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Same port, same bank (which includes the same address)
     - The requests run in the order in which they were accepted. A load after
       a store to the same sector returns the stored bytes, unless the store
       was denied. A load before a store returns the data without the store.
       The responses can still come back in any order.
   * - Same port, different banks
     - The order is free.
   * - Different ports, same sector, both outstanding
     - The order is free. A load returns the sector as it was before the
       store or after it.
   * - Load accepted after a store's acknowledgement, any port
     - The load returns the store's bytes, unless a later store changed them
       or the store was denied.
   * - Store to a pending sector
     - The store goes to the L2 after the read of the pending miss. The fill
       of that miss answers its load with the L2's data but installs nothing,
       and the next load to the sector misses.
   * - Load to a pending sector (secondary miss)
     - The load sends its own read and is answered by its own fill. Only the
       older miss can install the sector.
   * - Fill with ``l2_fill_err``
     - The load gets status 1 and nothing is installed. The next load to the
       sector misses.
   * - Fill whose ID is not outstanding
     - The fill is accepted and dropped.
   * - Fill against invalidate-all
     - A fill for a sector that was pending when the invalidate-all ran
       answers its load but installs nothing.
   * - Fill against a sweep
     - A sweep of a local number starts only after every fill of that number
       has been installed or dropped. A pending sector that the sweep finds is
       poisoned, so its fill installs nothing.
   * - Recycling a local number
     - A request with a global ID that has no local number waits at its port
       head until a number is free. With none free, the least recently used
       number loses its global ID at once, and its lines are swept after its
       requests have drained. The new global ID is mapped when the sweep has
       finished. One new global ID is taken up at a time, round-robin over
       the ports, starting after the port taken up last (port 0 first after
       reset), so a new ID at a port head waits for at most three take-ups
       of other ports' new IDs, each of which can be a whole recycle. A
       request never hits a line that was filled for another global ID. A
       later request for the old global ID is handled as one with no number.
   * - Invalidate-all against traffic
     - While the invalidate-all is pending, no load or store is granted in
       any bank. A request that runs in a bank before the invalidate-all can
       hit. A request accepted after the acknowledgement misses, unless a miss
       that ran after the invalidate-all has filled the sector again.
   * - Invalidate-one-space against traffic
     - Requests for that global ID that reach a port head while the packet is
       carried out wait there until its acknowledgement, and so do the
       requests behind them on that port. Requests for it that were translated
       earlier complete and can hit. A request for it accepted after the
       acknowledgement misses, unless a miss that ran after the sweep has
       filled the sector again. Other global IDs are not affected.
   * - Control packet against port 0 traffic
     - The packet stays at port 0's head until it has been carried out, and
       the requests behind it on port 0 wait too. Their responses can come
       before the packet's acknowledgement. Only one recycle or invalidate
       runs at a time, and an invalidate-all waits while one runs.
   * - Set-sweep-interval against traffic
     - The data seen by requests does not change, only the rate of forced
       sweep steps.

Reset
=====

``rst_n`` is sampled on ``clk``, and ``clk`` must run while it is low. Hold it
low for at least one rising edge. The reset reaches the top logic and the
banks in the same cycle through a reset pipeline, which the pin resets at
once, so the reset takes effect at the rising edge after the one that first
samples ``rst_n`` low. Release goes through the pipeline's three stages.

While the logic is in reset, every ``req{p}_ready``, ``l2_fill_ready``,
``rsp{p}_valid`` and ``l2_req_valid`` is low, and valid inputs are ignored.
No port therefore accepts a transfer while the logic behind it is in reset.
The ready outputs rise at the third rising edge after the one that first
samples ``rst_n`` high, so the first transfer can take place at the fourth.
Wait for ready instead of counting cycles.

A reset in the middle of traffic ends every request in flight. The ports keep
accepting transfers until the reset takes effect. A request accepted at the
edge that first samples ``rst_n`` low, or at the edge after it,
is dropped and gets no response. An earlier request gets a response only if
it completes before the reset takes effect. After the reset no response, L2
request or acknowledgement belongs to a request from before it. The L2 side
must be reset with the cache and must return no fill for a read sent before
the reset. A fill that comes anyway is dropped while its ID is not
outstanding, but once a new read has taken that ID the fill would be taken as
its answer.

After the reset every line is invalid, every global ID is unmapped and every
local number is free, and the sweep interval is 8. The macro contents are kept
but are never used, because no sector is valid. The first request accepted
when ready rises is handled as any other. A load misses, and its global ID
takes a free local number.

Configuration register
======================

The cache has one configuration register. It cannot be read back.

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 48

   * - Register
     - Values
     - Reset
     - Written by
   * - Sweep interval *N*
     - 1 to 8 cycles
     - 8
     - a control packet on port 0 with command 2, from ``req0_wdata[3:0]``.
       The values 0 and 9 to 15 set 8.

While a sweep runs, each bank takes a sweep step at least every *N* cycles,
counting only the cycles in which the bank had no idle slot.

Control packets
===============

A control packet is acknowledged as follows.

- Invalidate-all is acknowledged once the invalidate-all has run in all four
  banks in one cycle.
- Invalidate-one-space is acknowledged when the lines of its global ID have
  been swept from every bank, after that ID's requests in flight have drained.
  The global ID keeps its local number. A global ID that has no local number
  is acknowledged at once.
- Set-sweep-interval is acknowledged at once.

Ports of l1d_bank
=================

The four banks are the same hardened partition. The top drives them, and you
need this part only to integrate the partition abstracts or to check the top.
The encodings of the events are in the last table.

Inputs
------

======================== ===== =====================================================
Pin                      Width Function
======================== ===== =====================================================
``clk``                  1     clock, carrying ``clk`` or ``scan_clk`` from the top's
                               root multiplexer
``rst_n``                1     synchronous reset, active low, from the top's reset
                               pipeline
``scan_en``              1     shift enable
``scan_in``              8     chain inputs
``req_enq``              4     bit *p* writes port *p*'s bus into this bank's queue
                               for port *p* in this cycle
``req_store``            4     bit *p*, port *p*'s request is a store
``req_tag``              32    [8p+7:8p], response tag of port *p*'s request
``req_vtag``             140   [35p+34:35p], address bits [48:14]
``req_set``              20    [5p+4:5p], address bits [13:9]
``req_sector``           8     [2p+1:2p], address bits [6:5]
``req_number``           16    [4p+3:4p], local number
``req_issue``            1     run a port request in this slot
``req_issue_port``       2     the port whose request runs
``req_issue_bypass``     1     take that port's bus directly instead of its queue head
``wr_install``           1     run a fill install in this slot
``wr_data``              256   store data or fill data
``wr_mask``              32    store byte mask, all ones for fills
``wr_set``               5     install set
``wr_way``               2     install way
``wr_sector``            2     install sector
``wr_perm``              2     permissions from the fill
``wr_drop``              1     the fill had an L2 error, so install no data
``wr_primary``           1     the fill answers the miss that allocated the way,
                               and writes the tag entry
``wr_alloc``             2     allocation register of a primary fill, which
                               gives the tag and local number written
``sweep_start``          1     pulse, start a sweep of all 32 sets
``sweep_number``         4     local number to sweep, read with ``sweep_start``
``sweep_force``          1     take a sweep step in this slot
``inv_all``              1     run an invalidate-all in this slot
======================== ===== =====================================================

Outputs
-------

======================== ===== =====================================================
Pin                      Width Function
======================== ===== =====================================================
``rsp_valid``            1     load hit response
``rsp_port``             2     port of the load
``rsp_tag``              8     tag of the load
``rsp_data``             256   sector, zero unless the status is 0
``rsp_status``           2     0 (OK) or 2 (permission fault)
``mem_valid``            1     an event for the L2 interface
``mem_kind``             2     event kind
``mem_port``             2     port of the request
``mem_tag``              8     tag of the request
``mem_vtag``             35    address bits [48:14]
``mem_set``              5     address bits [13:9]
``mem_sector``           2     address bits [6:5]
``mem_way``              2     way to install into (kind 0)
``mem_number``           4     local number
``mem_primary``          1     the read allocated the way (kind 0)
``mem_alloc``            2     allocation register of a primary read
``sweep_done``           1     one-cycle pulse when the sweep has covered all 32 sets
``scan_out``             8     chain outputs, tied low in the RTL and stitched in
                               layout
======================== ===== =====================================================

The top adds the bank number to ``mem_set`` and ``mem_vtag`` to form the L2
address.

============ =========================================================
``mem_kind`` Event
============ =========================================================
0            read with install (tag miss with allocation, or sector miss)
1            read without install (secondary miss, or tag miss that could
             not allocate)
2            store to the L2
3            store denied, with no L2 request
============ =========================================================

Bank timing
-----------

============================================== =============================
Event                                          Cycle
============================================== =============================
command and its bus fields at the pins         *k*
queue written (``req_enq``)                    end of *k*
earliest issue of that entry from the queue    *k* + 1
``rsp_valid`` and ``mem_valid`` of the command *k* + 4
============================================== =============================

The bank's state changes at the end of each operation's C4. The operation
issued in cycle *k* + 1 sees every change made by the one issued in cycle *k*.
``wr_data`` and ``wr_mask`` must be valid in the cycle of a store's
``req_issue`` or of ``wr_install``. A store that waits in a queue carries no
data, and its data comes with its issue.

The bank has no input for an install's tag or local number. A primary fill
writes its tag entry in C3 from the allocation register that ``wr_alloc``
names, which is live from its miss's C4 until this fill's C4. A fill that is
not primary writes no tag entry. Every install copies ``wr_perm`` into a live
allocation register of its set and way.

Rules for the top
-----------------

The bank RTL asserts the rules marked (A). The others are not checked in the
bank.

- At most one of ``req_issue``, ``wr_install``, ``sweep_force`` and ``inv_all``
  is high in a cycle (A).
- ``req_issue_bypass`` is set only when port ``req_issue_port``'s queue in the
  bank is empty and ``req_enq`` is low for that port in the same cycle.
- ``req_enq`` never writes a full queue, except in the cycle in which the same
  queue is popped (A). The top's count of each queue ensures it, and the top
  does not use that exception. The head of a queue is popped by ``req_issue``
  with ``req_issue_port`` equal to the queue's port and ``req_issue_bypass``
  low, and never when the queue is empty (A).
- The cycle after the issue of a store with a partial mask carries no
  ``req_issue``, ``wr_install``, ``sweep_force`` or ``inv_all``. The bank
  asserts it for ``req_issue`` and ``wr_install`` (A).
- ``wr_alloc`` of a primary fill names a live allocation register (A).
- ``sweep_start`` is pulsed only when no sweep runs, and ``sweep_force`` is set
  only while a sweep runs.

In every cycle in which none of the four operations is issued and a sweep
runs, the bank takes a sweep step by itself, the cycle after a partial store
included. The first step can come in the cycle after ``sweep_start``.

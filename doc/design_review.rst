=========================
Zeolite-L1D design review
=========================

The plan was reviewed before design work against the requirements alone. Each
row below is a fault that was shown with a concrete case, together with the fix
that the design carries and the test or run that covers it.

- Rows R1 to R11 come from the first review of the plan, and rows S1 to S5
  from a second review of the revised plan. Row S4A records the architecture
  change that the fix of S4 made.
- Rows Q1 to Q15 come from a review of the specification after that change,
  made before the RTL by a reader who had only the requirements and the
  specification.
- Rows M1 to M3 are the counterexamples that the protocol models found. M1 and
  M3 are the same faults as Q3 and Q8, and their fixes and tests are given
  there.
- Rows C1 to C5 come from a review of the two architecture changes made after
  the RTL freeze (section Changes after the RTL freeze), and row C6 from a
  review of the fix of C1.
- Rows W1 to W10 come from a review of the wire plan of the spine (section
  Wire plan of the spine), made before it was built by a reader who had only
  the requirements, the specification and the plan.
- Rows E1 and E2 are the faults that a reading of the frozen RTL against the
  specification found after release 1.2, and rows V1 to V6 come from the
  reviews of their fixes (section Changes after release 1.2).

Tests are named as follows:

- ``test=NAME`` is a testbench run chosen by its plusarg. ``make bench`` runs
  all ten in Verilator and ``make bench-sim`` in the simulator. At commit
  41c5367 all ten pass in Verilator at seed 1. Figures quoted below are from
  those runs.
- ``tests/cases/NAME.txt`` is a directed case that ``test=review`` plays, and
  ``+test=review +case=NAME`` plays it alone. The files
  ``model_alloc_perm.txt``, ``model_install_after_partial_store.txt`` and
  ``model_parity_second_way.txt`` describe model counterexamples in prose. The
  review run does not play them.
- ``make model`` runs the two protocol models. A model check is named by its
  invariant.
- ``runs/NN_NAME.rst`` is the record of a flow run, and a commit named for a
  cell count is the RTL whose synthesis gave it.

"planned:" marks a test or run that does not exist yet, and "not covered yet"
marks a fix that no test checks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Line state was read in C3 and written in C4 with no bypass. A fill that
       issued right after a store to its pending sector missed the poison and
       installed data older than the store. Two misses to one set in adjacent
       slots chose the same victim, so one way held two lines.
     - high
     - Each operation sees the state update of the one before it, which the
       bank forwards from C4 into the state read in C3. A fill carries its
       set, way and sector.
     - ``tests/cases/r1_fill_after_store.txt``. ``make model`` (one way holds
       one line).
   * - R2
     - A sector miss on a line that was present or being allocated took a
       second way. The four sectors of one cold line filled all four ways with
       one tag and evicted three valid lines.
     - high
     - Only a tag miss allocates. A sector miss sets the pending bit in the way
       that matched.
     - ``tests/cases/r2_sector_miss.txt``. ``test=misses`` (four lines in
       every set, all of which hit on reload). ``make model`` (no tag twice in
       a set).
   * - R3
     - The sweep read only the tag macros, and the in-flight count ended with
       the response. A miss of the old global ID, waiting in an allocation
       register, escaped the sweep. Its fill installed afterwards, and the new
       global ID that took the number hit that line. Invalidate-one-space had
       the same gap.
     - high
     - The count runs until the fill is installed or dropped. A number is
       swept only when it has drained. The sweep compares the effective tags,
       allocation registers included, and poisons pending sectors.
     - ``tests/cases/r3_recycle_and_invalidate.txt``. ``test=recycle``
       (recycle with a slow fill outstanding). ``test=control``
       (invalidate-one-space with a miss in flight). ``make model`` (no line
       filled for a number's earlier space). See Q2 for what the bench does
       not check.
   * - R4
     - Top responses used only free response slots. A port's stream of hits
       booked every slot, so a miss on that port waited as long as the stream
       lasted, holding its fill-buffer entry and any recycle waiting on its
       number.
     - medium
     - A top response that has waited 4 cycles blocks its port's load grants.
       Fill installs go ahead of port requests in a bank's slot.
     - ``tests/cases/r4_miss_under_hits.txt`` (a miss under a stream of 300
       hits on its port is answered within 60 cycles). ``make model``
       (deadlock).
   * - R5
     - A one-bit generation in the read ID repeated after every reset. A fill
       for a read sent before a reset in mid-traffic matched the first miss
       after it and returned old data with status OK.
     - high
     - The L2 side is reset with the cache. The read ID is the 6-bit
       miss-table entry, and a fill whose ID is not outstanding is accepted
       and dropped.
     - ``tests/cases/r5_reset_and_stray_fill.txt``. ``test=reset`` (three
       resets in mid-traffic, an access offered in the first cycle after each,
       a fill for a read sent before it). ``test=misses`` (fills with IDs
       that are not outstanding, in traffic and idle). ``make four-state``
       (``runs/four_state_check.rst``: no control output unknown after reset).
   * - R6
     - An allocation register was freed only by a fill that installed. Four
       misses followed by stores to their sectors, or by an invalidate-all,
       dropped every fill and lost all four registers, and the bank never
       allocated again until reset.
     - high
     - Every primary fill frees its register, whether it installs or not.
       Invalidate-all keeps the registers and lets their primary fills free
       them (see S2).
     - ``tests/cases/r6_allocation_registers.txt`` (invalidate-all, and a
       store to each pending sector, then new lines allocate and hit).
   * - R7
     - A fill with ``l2_fill_err`` installed a valid line. The next load hit
       and returned the bad data with status OK.
     - high
     - An error fill installs no data, answers its load with status L2 error
       and clears the pending bit.
     - ``tests/cases/r7_l2_error.txt``. ``test=errors`` (the response
       carries the error, and the next load to the sector misses).
   * - R8
     - With each port's pins in a segment of its own, the widest spine cut,
       inside the cluster, was about 2,000 wires against about 1,580 that a
       52 um spine holds. A taller spine would have pushed the strip past
       6:1.
     - high
     - The load/store pins are interleaved by byte across the four ports. The
       strip is 150 um tall, with a 57 um spine and 93 um partitions.
     - ``runs/top_03_route_first_placement.rst``: not met on the 44,574-cell
       top of that run. The partition nets fit the spine, but the top's own
       nets brought the west cut to 161% of its usable tracks.
       ``runs/top_04_field_density_regions.rst``: on the 31,027-cell top,
       2,061 edges over capacity remain, all in the cluster under partition 2.
       ``runs/top_06_first_route.rst``: at freeze the first route of the top
       ended with 92,688 violations in the cluster.
       ``runs/top_07_spine_congestion.rst``: with the partition's data pins
       by byte, M6 open over the partitions and placement padding, 602 tracks
       over capacity remain at the first placement and the detailed route is
       clean but for 11 violations on the supply. Not met yet.
   * - R9
     - The four fill-buffer macros, 28 um tall with M1 to M4 blocked, could
       not sit in the cluster without blocking spine tracks where the cut is
       widest.
     - high
     - The fill buffer stands two by two in the east column beside the
       ``l2_fill`` pins.
     - ``runs/top_03_route_first_placement.rst``: the east column overflowed
       by 8 vertical tracks under the fill buffer stack.
       ``runs/top_04_field_density_regions.rst``: none in the east column.
       ``runs/top_07_spine_congestion.rst``: none in the east column.
   * - R10
     - The top's earlier 2% share of static drop was estimated at 1.6% to
       3.3% over the data macro row, which draws about 3 W/mm².
     - medium
     - 0.6% in a partition, fed on all its M6 straps, and 2.4% in the top,
       with dense M8 and M9 over the data row and via stacks onto every
       partition M6 strap.
     - ``runs/06_bank_first_signoff.rst`` (partition: 0.42% on VDD and 0.39%
       on VSS). ``runs/top_03_route_first_placement.rst`` (top: 1.72% worst,
       at the typical corner and without the clock tree's current).
       ``runs/top_08_first_signoff.rst``: on the routed top, sign-off reads
       4.93% on VDD and 3.49% on VSS at the fill buffer in the east column,
       over the 2.4% share; the partitions read 0.39% alone. Not met yet.
   * - R11
     - The top's estimate of 16,000 cells and 10,000 flops was below what its
       own structures need, before spine repeaters and hold buffers at the
       macro inputs.
     - low
     - The plan gives 16,000 to 20,000 cells at synthesis and counts
       repeaters and hold buffers apart. The specification's ceiling is
       unchanged.
     - Synthesis of commit b06b8c5 (top: 42,927 cells, over the ceiling) and
       of commit 41c5367 (top: 31,027 cells, under the ceiling of 32,000 but
       above the plan's range). ``runs/top_08_first_signoff.rst``: the
       routed top holds 98,332 instances, 66,526 of them buffers and delay
       cells from repeaters, hold repair and setup repair.
   * - S1
     - A tag miss gave way 2 of a set to line B while the tag macro still
       held line A. Lookups compared the macro entries as well as the
       allocation registers, so a load to another sector of A matched way 2
       by the old entry, took a sector miss and installed A's data into way 2.
       Loads of B then hit A's data.
     - high
     - An allocation register replaces its way's macro entry while it is
       live, and a way matches only when it has a valid or pending sector.
     - ``tests/cases/s1_stale_tag.txt``. ``make model`` (one way holds one
       line).
   * - S2
     - A tag miss gave way 1 to line B, and a second load made another sector
       of B pending in that way. The primary fill was dropped, because a store
       had poisoned its sector, and freed its register without writing B's
       tag. The other sector's fill then installed B's data under A's old tag,
       and a load to A hit it.
     - high
     - Every primary fill writes its tag, also when its data is dropped for a
       poison or an L2 error, and frees its register. Invalidate-all keeps
       the allocation registers, so every primary fill still finds its own.
     - ``tests/cases/s2_dropped_fill_tag.txt`` (poisoned and L2 error
       primary fills, and four primaries across an invalidate-all).
       ``make model``.
   * - S3
     - The plan did not say when a store is acknowledged. A store acknowledged
       as it left the port could still wait in a bank queue, so a fence that
       waited for the acknowledgement let a later store to another bank reach
       the L2 first.
     - high
     - A store is acknowledged only after the L2 has accepted it. A denied
       store is acknowledged when its event reaches the head of the bank's
       event FIFO.
     - ``tests/cases/s3_store_acknowledge.txt``. ``test=stores``
       (no acknowledgement while the L2 takes no request, and loads on every
       port see the stores afterwards).
   * - S4
     - Four ports send loads to bank 0 and then to other banks. With one
       request a cycle into each bank's single FIFO, three ports wait at
       their heads in every cycle and hold back their loads to other banks.
       A deeper FIFO does not raise the sustained rate, which the
       requirements tie to the queue depth.
     - medium
     - Each bank has a queue for each source port, and the top keeps an exact
       count of each. A request that meets a busy bank waits in that bank's
       queue, and the port's later requests go on to other banks.
     - ``tests/cases/s4_conflict_queue.txt``. ``test=conflicts`` (983 loads
       per 1,000 cycles from one bank, a later load to another bank within
       8 cycles, 3,461 loads per 1,000 cycles with random banks).
       ``test=workload`` (4,000 sectors per 1,000 cycles of conflict-free
       hits). ``make model``. The rise of the sustained rate with the queue
       depth: ``runs/queue_depth_rate.rst`` (2,901, 3,176 and 3,461 loads
       per 1,000 cycles at depth 2, 4 and 8).
   * - S5
     - A load missed and the L2 returned the fill without read permission, or
       a store hit a line without write permission. The plan gave neither
       outcome, so a testbench could not check them and a load could return
       data it may not read.
     - medium
     - A load without read permission gets status permission fault and zero
       data, hit or miss. A store to a valid sector of a line without write
       permission writes nothing, is not sent to the L2 and gets status
       permission fault. Stores that miss or meet a pending sector go to the
       L2, which enforces the permission and sends no response (a known
       limitation).
     - ``tests/cases/s5_miss_permission.txt``. ``test=errors`` (fills
       without read permission, loads and stores on lines without
       permission, mixed traffic over them).
   * - S4A
     - Not a failing case. The fix of S4 changes the request crossbar, which
       now drives four port request buses to every bank plus a command for
       each bank, and the bank queues, which are now four in each bank.
     - change
     - The budgets it touches are recomputed in the specification. The
       store-data structures it first added to the top were later replaced
       by two slots for each port (Q4, Q5).
     - ``runs/top_03_route_first_placement.rst`` (the partition nets fit the
       spine). Synthesis of commit 41c5367. ``test=conflicts``. ``make
       model``.
   * - Q1
     - A bank's event FIFO was checked for room when a request was granted,
       but the event of that request arrives five cycles later. With the L2
       holding its ready low and a miss granted in each of those cycles, more
       events arrived than the FIFO had places, and the lost events left
       loads unanswered and stores unacknowledged.
     - high
     - Room is held for every port request granted in the five cycles before
       and for the event arriving now. The FIFO is 6 deep, the least that
       keeps one grant a cycle with a stream of hits.
     - ``test=conflicts`` (loads and partial stores on one bank with L2
       back-pressure, and misses on one bank with the L2 mostly stalled).
       ``tests/cases/s3_store_acknowledge.txt`` (L2 held). The event FIFO
       asserts against overflow in every run.
   * - Q2
     - The in-flight count ran from translation to the response, but a
       bank's load-hit response carries no local number, so the top could not
       count a hit down. The queue model did not know whether a queue head
       was a store, which the write-data bus needs. A number could be swept
       while a request of its old space still waited in a bank queue, and the
       request could then hit a line of the new space.
     - high
     - Loads are not counted. When a drain starts, the top flushes every
       request that had left its port, first through the bank queues and then
       through the event FIFOs. Stores are counted from leaving the port to
       the acknowledgement, reads from the L2 request to the end of the
       miss-table entry. The number is drained when the flush is done and its
       count is zero. The top follows the one queued store of each port with
       the number of entries ahead of it.
     - ``test=recycle``, ``test=control`` and
       ``tests/cases/r3_recycle_and_invalidate.txt`` run drains under
       traffic. Not covered yet: the bench does not check that nothing of a
       swept number is left in a bank queue, the bank pipeline, an event
       FIFO, the miss table or an acknowledgement entry when its sweep
       starts, so a drain that ends too early can pass every run.
   * - Q3
     - A load allocated a way, and a second load to another sector of the
       line took a sector miss through the allocation register. L2 answered
       the second read first. Its sector became valid, but the register,
       which stands for the line until the primary fill, still had no
       permissions. A load to that sector faulted, and a store to it was
       denied and lost.
     - high
     - Every install, primary or not, dropped or not, copies its permissions
       into a live allocation register of its set and way. The line then
       takes the permissions of its primary fill.
     - ``tests/cases/m1_sector_fill_before_primary.txt``. ``make model``
       (both models: permission fault on a readable line).
   * - Q4
     - A denied store goes no further than its event FIFO, and the event
       carried no store-data slot. Its slot stayed busy, and after eight
       denied stores no store could issue.
     - high
     - Each port owns two slots. A store's slot and acknowledgement entry
       numbers follow it to its event, and a denied store frees its slot when
       its event reaches the head of the FIFO.
     - ``test=errors`` (stores to lines without write permission, and mixed
       traffic over them). ``tests/cases/s5_miss_permission.txt``. The store
       buffer asserts that every release finds its slot busy, and a leaked
       slot stops its port, which the stall watchdog of every run reports.
   * - Q5
     - A store acknowledgement needs a response slot of its port. Once the
       L2 had taken the store and its slot was freed, the acknowledgement had
       no place to wait while a stream of responses held the port's slots.
     - medium
     - Two acknowledgement entries for each port hold the tag and number from
       the store's departure until the acknowledgement is sent. A store leaves
       its port only with a free entry.
     - ``test=stores`` (every store-data slot in use with the L2 stalled,
       then released). ``tests/cases/s3_store_acknowledge.txt``. The store
       buffer asserts that every outcome and launch finds its entry.
   * - Q6
     - Invalidate-all needed one cycle in which all four banks were free of
       installs and empty slots, while port grants went on. Under steady
       traffic it could wait without bound.
     - medium
     - While it is pending, no port request is granted and installs are
       cancelled and launched again. It issues in the first cycle in which no
       bank has the empty slot after a partial store.
     - ``test=control`` (acknowledged after 4 cycles, limit 40, with no other
       traffic). ``test=random`` (control packets among traffic, under the
       watchdog). ``tests/cases/r6_allocation_registers.txt`` and
       ``s2_dropped_fill_tag.txt`` (invalidate-all with misses outstanding).
   * - Q7
     - The specification gave no order, and no bound, for a port's choice
       among banks, for installs against stores on the write-data bus, for
       responses against installs on the fill buffer's one read port, and for
       several top responses of one port. A stream of installs could keep a
       store off the bus, holding its slot and any drain waiting for it.
     - medium
     - Round-robin choices with stated bounds: three grants for a queued
       load, the next cycle for a store that lost to an install, 64 launches
       for a miss-table entry, three miss responses ahead of an
       acknowledgement (specification, section Bounds).
     - The stall watchdog of every run and the bound of
       ``tests/cases/r4_miss_under_hits.txt``. The stated bounds themselves:
       not covered yet.
   * - Q8
     - A parity error cleared a way and poisoned its pending sectors, and a
       new miss to the same line allocated a second way. A sector fill to the
       first way still rewrote its tag entry with good parity, and the line
       then matched in two ways.
     - high
     - Only a primary fill writes the tag entry, from its allocation
       register (commit 20ab532). The bank has no install tag input.
     - ``make model`` (pipeline model: tag matches in two ways at lookup).
       Bench: not covered yet, since the bench cannot inject a tag parity
       error.
   * - Q9
     - A forced sweep step had to wait behind installs. Installs back to back
       in one bank could break the one step in eight slots that the
       requirements ask of a sweep.
     - medium
     - A due forced step takes its bank's slot, and an install that meets it
       is cancelled and launched again.
     - ``test=control`` (invalidate-one-space under load at sweep intervals
       1, 2 and 8, within 32 *N* + 40 cycles). The scheduler asserts that no
       install is issued beside a forced step. A sweep under a stream of
       installs: not covered yet.
   * - Q10
     - The partition's 330 ps port budget left the top 330 ps for C2 and C6,
       but the spine to the far bank needs about 340 to 430 ps at SS.
     - high
     - 400 ps in and out for the partition, which leaves it 522 ps, against
       the review's proposal of about 450 ps. The far bank's estimate of up
       to 430 ps stays above the top's 400 ps.
     - ``runs/06_bank_first_signoff.rst`` (partition at 400 ps: +43.1 ps at
       SS, queue depth 4). Synthesis of commit 41c5367 (top against a budget
       model of the partition: 2 ps to spare).
       ``runs/top_04_field_density_regions.rst`` (top placement: +13.5 ps at
       SS). Flat timing of both levels: planned.
   * - Q11
     - The load/store pins alternated between M3 and M5 at one 0.096 um
       pitch, which is no denser than one layer. The field became 243 um
       wide, wider than the partition above it, and spread the cluster.
     - medium
     - Each layer takes a pin on every second of its own tracks, both at
       once, about 24 pins to the um, so the field is about 104 um wide.
     - ``runs/top_04_field_density_regions.rst``: the packed field was
       placed and overflowed more than the 243 um field (103,658 against
       17,651 edges at the same density), because its wires spread sideways
       in the lowest part of the spine. The field stays 243 um wide, and the
       finding stands open.
   * - Q12
     - A fill was written into the fill buffer and its row could be read for
       the response in the same cycle, when the register file returns the old
       contents.
     - high
     - A fill is written at the pins in the cycle of its transfer, and its
       row is read no earlier than the third cycle after.
     - The miss table asserts in every run that no row is read in the cycle
       of its write. ``tests/cases/r1_fill_after_store.txt`` (fills one cycle
       after the L2 takes the read). ``test=random`` (short fill
       latencies).
   * - Q13
     - Parity was checked on a way whose allocation register was live. The
       macro contents are not reset, so a cold way after reset cleared itself
       and dropped its fill.
     - medium
     - A way with a live allocation register is not checked for parity.
     - ``make model`` (the models ignore the entry under a live register).
       Bench: not covered yet (no tag error injection).
   * - Q14
     - A new mapping ranked below the ports' uses of that cycle. With more
       spaces in use than numbers, the number just mapped for a waiting
       request could be the least recently used one and be recycled again
       before that request used it, without end.
     - high
     - A new mapping becomes the most recently used number. Every mapped head
       that waits at a port marks its number used in each cycle, and the
       request that waited for the mapping is the first to use it.
     - ``test=recycle`` (twenty global IDs on shared addresses, and the
       least recently used ID is the one recycled). ``test=random`` (18 IDs).
       Both under the stall watchdog.
   * - Q15
     - The specification did not say what happens to a request accepted
       between ``rst_n`` falling and the reset reaching the ports, whose ready
       was still high.
     - medium
     - The pin resets the reset pipeline at once, and the reset reaches the
       top logic and every bank in the same cycle, one edge later. A request accepted before it takes effect, with its
       store data, is dropped with the skid buffers, slots, entries, queues
       and miss table, and gets no response.
     - ``test=reset`` (ready low while in reset and high 4 cycles after
       release, three resets in mid-traffic).
       ``tests/cases/r5_reset_and_stray_fill.txt``. A request offered on
       purpose while the reset is on its way: not covered yet.
   * - M1
     - The same fault as Q3, found by both protocol models.
     - high
     - See Q3.
     - See Q3.
   * - M2
     - A fill install could take the slot left empty after a partial store
       hit. Its C4 data write fell in the cycle of the store's write-back, and
       the data macros have one port, so one of the two writes was lost.
     - high
     - Nothing is issued to a bank in the cycle after a partial store, fill
       installs included. An install claims its slot three cycles ahead, and
       a partial store to that bank is held back the cycle before.
     - ``make model`` (pipeline model: two data array accesses in one
       cycle). The bank and the scheduler assert it in every run, and
       ``test=conflicts``, ``test=stores`` and ``test=random`` mix partial
       stores with fills. A directed case: not covered yet.
   * - M3
     - The same fault as Q8, found by the pipeline model.
     - high
     - See Q8.
     - See Q8.

The first review also fixed a minor point. The range of the strip's aspect is
bounded by the data macro row, about 178 um a partition, and not by a margin on
cell area. It also noted two rules that the plan did not give, the answer to a
control packet on ports 1 to 3 and the outcome of a tag parity error. The
review of the specification listed ten outcomes that it left open, among them
the priority of invalidate-all, the permissions of error fills, response data
between responses and when a miss ID is taken. The specification settles all
of these in its section Decisions settled here.

Changes after the RTL freeze
----------------------------

Two changes of the top came after the RTL freeze and were reviewed in the same
way as the plan. The two-entry L2 request queue is commit 5a305f7
(``runs/l2_request_queue.rst``). The port heads and store slots that load in
every ready cycle, and the fill write flags beside the fill buffer, are commit
1ec11f9 (``runs/port_enables.rst``). The review read the RTL at commit
48a7a38, which also registers the fill at the pins (commit 99b65f0), so the
fill cases were worked on both forms of the fill write. At that commit ``make
bench`` passes the ``misses``, ``stores``, ``reset``, ``conflicts`` and
``random`` runs in Verilator at seed 1, with 1,000 L2 requests a thousand
cycles and 3,461 sustained loads.

Rows C1 and C5 are faults shown with a case. Rows C2 to C4 list the cases that
were worked through the RTL cycle by cycle without a fault, and row C6 does the
same for the fix of C1 (commit 8404faf). The figures of C6 are from ``make
bench`` in Verilator at seed 1 on that commit. The counts of cases in each run
came from a monitor bound into the RTL for that purpose, which is not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The queue takes ``l2_req_ready`` off the clock gates but not off the
       store's release (rule S3). A store is presented from the entry at the
       read pointer and the L2 raises ready in cycle *t*, 475 ps after the
       mean clock arrival. In the same cycle ``accept``, ``request_store``
       and the decode of ``request_ack`` raise ``ack_accepted``, which must
       reach ``ack_done`` and ``ack_fault`` in the store buffer by the edge
       that ends *t*, and ``slot_release`` reaches ``slot_busy`` likewise. On
       the release layout (run 14) this misses setup by 24.8 ps at SS on
       ``ack_done`` and ``ack_fault``. On run 15, with the fill registered,
       these are the only setup misses left (16 ends, 15.5 ps).
     - high
     - Register the accept, with the slot and entry numbers of the accepted
       store, in flops beside the L2 pins, and release the slot and mark the
       entry done one cycle later. Rule S3 still holds, because the
       acknowledgement still follows the acceptance. Each store then holds its
       slot and entry one cycle longer. Made in commit 8404faf, reviewed in
       row C6.
     - ``runs/l1d_signoff_verdict.txt`` and
       ``runs/top_14_release_candidate.rst`` (-24.8 ps, 20 ends).
       ``runs/top_15_fill_register.rst`` (-15.5 ps, 16 ends). The fix, at
       synthesis of commit 8404faf: ``l2_req_ready`` reaches 14 flops where
       it reached 37, ``u_l2_if.accepted_store`` through two gates and the two
       valid flags, the read pointer and its ten copies through two to four,
       their enable and reset included. It reached the store buffer's 24
       flags through five to eight. The synthesis estimate of its worst path
       goes from +19.1 ps (into ``slot_busy``) to +199.3 ps. No layout of the
       fix yet.
   * - C2
     - No fault found in the L2 request queue. Both entries full under
       back-pressure: nothing is sent while the entry at the write pointer is
       valid, the presented entry is never written, and an entry freed by an
       accept takes the next event in the following cycle, so a request
       leaves in every ready cycle. A store and then a read to one address on
       one port: both pass through one bank FIFO in issue order and the queue
       keeps that order. A store held in either entry gets no release or
       acknowledgement until its own accept. A read takes its ID as it enters
       the queue. Only entries that are not busy are offered, and an entry
       ends only after its fill was written and its response and install
       launched, so an ID is never taken while its fill is outstanding. The
       offered ID excludes the one offered and the one being written, so reads
       in consecutive cycles take different IDs. A stray fill accepted in the
       cycle in which a read takes its ID finds the waiting flag still clear
       and is dropped. A drain cannot end early, because the read is counted
       from its entry write in the cycle after the last pop, before the flush
       reports done. A reset clears the valid flags, pointers, copies, opcode
       and ID of the queue with the miss table and slots. The output
       multiplexer path (475 ps outside the block, from the mean clock
       arrival) has no failing end in the sign-off of run 14.
     - none
     - No fix needed.
     - ``test=misses`` (400 requests in 400 cycles with the L2 always ready,
       one in each ready cycle under random back-pressure, stray fills in
       traffic and idle). ``test=conflicts`` (L2 at 50% and 25% ready).
       ``test=stores`` (acknowledgements held while the L2 takes no request,
       every slot in use). ``test=reset``. ``test=random``. The L2 model's
       check that a presented request holds, in every run.
       ``runs/l1d_signoff_verdict.txt`` (output paths).
   * - C3
     - No fault found in the port heads and store slots. A junk load into a
       free head with the buffer empty, then a real request in the next
       cycle: the head is loaded again from the pins, and the count and
       ``head_valid`` change only with the transfer. With one request held, a
       junk load goes into the second entry, and a pop with a push in the next
       cycle loads the head from the pins. With two held, ready is low and a
       pop moves the second entry to the head. A store whose target slot is
       released in the same cycle: the target is chosen from the busy flags,
       so a slot being released is still busy and not targeted, and
       ``slot_room`` leaves releases out, so a ready port has a free slot.
       ``slot_write`` and ``slot_load`` choose the same slot. Unknown fields
       while valid is low: every use of the head fields is qualified by
       ``head_valid`` (``head_load``, ``head_store``, ``map_miss``,
       ``use_mark``, ``refuse``, ``packet``), and a slot is read only while
       busy. A read selects no slot, so its data is zero.
     - none
     - No fix needed.
     - Random fields on idle ports in every run. ``test=stores`` (every slot
       in use). ``make four-state`` (request fields unknown while valid is
       low, ``runs/port_enables.rst``). The assertion that only free slots
       are loaded, in ``make bench-sim``.
   * - C4
     - No fault found in the fill write flags, in either form. A stray fill
       finds its flag clear and is dropped. A second fill for the same ID in
       the next cycle meets the copy of the live flag and ID (commit 1ec11f9)
       or the live flag and ID one cycle later (commit 99b65f0), and is
       dropped. A stray fill of another ID in the cycle after a written fill
       leaves the clear of the written ID alone, since the clear uses the ID
       of the write cycle. A second fill two or more cycles later finds the
       flag clear.
     - none
     - No fix needed.
     - ``test=misses`` (stray fills in traffic and idle, 40 second fills in
       the next cycle with other data). ``test=reset`` (a stray fill for a
       read sent before the reset).
   * - C5
     - The specification says that a second fill for an ID is dropped, and
       that a later one finds the entry no longer waiting. This holds only
       until a new read takes the ID. The first fill for entry 0, with the
       rest of the table idle, is accepted in cycle *f*. The entry answers its
       load and ends, and its busy flag clears about eight cycles later. Entry
       0 is then the lowest free entry, so it is offered and the next read
       takes it as it enters the queue, and the entry write sets its waiting
       flag. A second fill for ID 0 accepted after that finds the flag set and
       no live fill of its ID, so it is written as the new read's fill. The
       load gets the old sector's data with status OK, the install writes it
       into the line, and the true fill is later dropped.
     - low
     - The L2 sends one fill for each read, and the cache cannot tell a late
       duplicate from the fill of the read that took the ID, since the ID
       carries no generation. No RTL change. The specification should state
       this limit, as section Reset does for a stale fill.
     - Not covered. The bench sends a second fill only in the cycle after the
       first.
   * - C6
     - No fault found in the registered accept of C1's fix. Back-to-back
       accepts of one port's two stores: stores A (slot 0, entry 0) and B
       (slot 1, entry 1) of port 1 fill both queue entries while the L2 holds
       ready low, and the L2 accepts A at the edge that ends cycle *t* and B
       at the edge that ends *t* + 1. The flag is set in *t* + 1 and *t* + 2,
       and the numbers are taken from the read pointer in *t* and *t* + 1,
       which the accept of A has already moved to B. So slot 0 and entry 0
       are released in *t* + 1 and slot 1 and entry 1 in *t* + 2, each by its
       own store, and the port's ready stays low one cycle longer. A store
       accepted in the cycle in which its entry would have been launched: the
       entry was marked done at the edge that ends *t* and could be launched
       in *t* + 1. Now it is still busy and not done in *t* + 1, so it can be
       neither launched nor taken by a new store, and it is marked done at
       the edge that ends *t* + 1 and launched in *t* + 2 at the earliest. The
       port's other entry can be launched, or taken by the port's next store,
       in *t* + 1, since each entry has flags of its own. A denied store of
       the same port released at the head of its FIFO in *t* + 1 holds
       another slot and entry, so the two releases never meet. Its
       acknowledgement can now come ahead of the accepted store's, which was
       already possible when the L2 stalled, and a port's responses are not
       ordered. The store's in-flight count of its local number ends at its
       acknowledgement, a cycle later, so a drain can only wait longer. Reset:
       the flag is reset. A store accepted at the edge that first samples
       ``rst_n`` low sets the flag, and at the next edge the top is reset, the
       slots and entries with it, so the release is lost with the store's
       acknowledgement, as the interface document states for every request in
       flight. The slot and entry numbers are not reset and are read only
       while the flag is set.
     - none
     - No fix needed.
     - Back-to-back accepts of one port's stores: 54 cases (``test=stores``
       8, ``random`` 21, ``reset`` 11, ``misses`` 6, ``errors`` 6,
       ``recycle`` 2). A registered accept in the cycle in which the port's
       other entry is launched: 56 cases, and in the cycle in which the
       port's next store takes the other entry: 91. A denied release in the
       cycle of a registered accept: 9 cases in ``test=errors``, one of them
       on the same port. In every run the store buffer asserts that a
       release finds its slot busy and an outcome finds its entry busy and not
       done, that only free slots are loaded and that a launch finds its
       entry pending, and the scoreboard that no store is acknowledged
       before, or in the cycle of, its L2 accept. ``make four-state``
       (53 L2 stores, no unknown control output). A store accepted at the
       edge at which a reset takes effect: not covered, since no run puts an
       L2 accept there.

Wire plan of the spine
----------------------

The wire plan (specification, sections Spine cuts, Spine tracks and Wire
plan) holds the far banks' responses and events and the write and install bus
to M6 and M7. It was reviewed before any build, against the requirements and
the specification alone. The reader worked every case by hand from the
specification's wire values and the kit's technology LEF, so the figures in
the failing cases are the reader's estimates. The builds that cover each row
are those of ``runs/top_23_wire_plan.rst``, judged at the global route after
the tree.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - The repairs stand a held wire's repeaters in the spine, under a trunk
       that runs over the partitions, so each repeater adds an M7 drop and
       climb and a via stack from M1 to M6. Byte 31 of bank 0's responses,
       from x = 188 um to the field's byte 31 at x = 662 um, then takes about
       290 ps of wire with one repeater, against the 250 ps that the plan
       allows in cycle C6. The write bus to bank 0 takes about 345 ps.
     - high
     - The plan's delays are estimates, and the flow's timing on the global
       route decides. The repairs see each held net with M6 and M7 values
       and buffer it where the estimate asks. Repeater rows in the channels
       between the partitions would change the floorplan's rows, taps and
       grid, and are not part of this plan.
     - ``runs/top_23_wire_plan.rst``: the global route's setup after its
       repair was -48.5 to -112.4 ps on builds A to L against -45.0 ps on
       run 21, and the routed builds D and K met setup in the flow
       (+18.0 and +15.9 ps at SS). No sign-off run was made.
   * - W2
     - The M7 drops and the repeaters' via stacks are not counted. Between
       x = 250 and 667 um the held nets need about 3,500 vertical crossings
       at the partitions' south edge, against about 4,100 usable M7 tracks
       there.
     - high
     - The acceptance is the global route after the tree, which counts every
       layer. The route reading gives M7's use in the crowded windows.
     - ``runs/top_23_wire_plan.rst``: vertical overflow 55 tracks of 2,322
       on build D, none of it a window of its own. The detailed routes of
       builds F and J failed on M6 shorts and V6 cut spacing, not on M7.
   * - W3
     - One track a logical net understates the demand. At 370 um run 21 used
       about 4,090 tracks (the spine's three layers and 540 tracks over
       bank 1) for 2,530 logical nets, 1.6 a net. At that ratio the plan's
       65% at 370 um becomes about 105%.
     - high
     - The cut tables give the share of each bus and are no acceptance. The
       specification states the ratio, and the plan is judged on the global
       route's overflow, whose target is none (row R8).
     - ``runs/top_23_wire_plan.rst``: build K left 1,620 tracks after the
       tree, so the plan as built misses the acceptance.
   * - W4
     - A 0.288 um M6 strap keeps 0.072 um from a signal wire, so a VSS and
       VDD pair blocks 13 tracks, not 12, and the partition's straps take
       226 tracks. The spine's 891 M6 tracks include the top's own straps.
     - medium
     - The cut count takes a strap's clearance from its spacing rule, and the
       specification gives the spine's usable M6 without its straps.
     - ``scripts/cut_count.py`` on run 21's tables.
   * - W5
     - The partition's M6 contract was stated at seven cuts in the top's
       coordinates, but one abstract stands at four places. Its own wire
       takes 646 tracks at x = 31 um of the partition, which lands at
       x = 617 um over bank 3, beside the east window.
     - medium
     - The contract is stated in the partition's own coordinates: its M6
       signal wire takes at most 650 of the 1,453 tracks under any x, and
       the top owns every other track between the straps.
       ``scripts/cut_count.py --partition-m6-limit`` holds the abstract to it
       along the whole width.
     - The check passes on release 1.2's abstract (646 tracks) and fails
       when given a limit of 480.
   * - W6
     - The top's M7 straps over the partitions shadow about a quarter of the
       M7 tracks, so a held net that comes down on M7 onto a partition pin
       under a strap needs an M6 jog.
     - low
     - No change. The partition pins are on M5 at the partition's south edge
       and are reached from the spine below it, where the top's partition
       straps do not run.
     - ``runs/top_23_wire_plan.rst``: builds D and K routed with no
       violations.
   * - W7
     - The 40 um release rule keeps pieces that it should free. A repeater
       at x = 715 um on byte 31 of bank 3's responses leaves two held pieces
       of about 54 um, one of them wholly in the spine in the east window.
       The rule's distance was not defined, and pieces that the global
       route's repair cuts after the release keep the rule.
     - medium
     - The distance is the half-perimeter of the piece's pins. The release
       runs before each global route, and builds are made with 100 um and
       40 um. Pieces that the global route's repair cuts keep the rule, and
       this stays open.
     - ``runs/top_23_wire_plan.rst``: builds F and J, with 40 um, keep 4,300
       to 6,100 trunks and their detailed routes fail; builds D and K, with
       100 um, keep 260 and route clean. Pieces cut after the release: not
       covered yet.
   * - W8
     - The clock's own wires are left out of the count, and the clock, on M4
       to M7, meets the held nets on M6 and M7 where they fill it.
     - medium
     - The cut count lists the clock nets at each cut (48 to 133 at the
       field's cuts on run 21). The clock's insertion and skew are read on
       each build.
     - ``runs/top_23_wire_plan.rst``: routed skew 59.2 ps on build D with
       339 late registers at the field's ends, 54.5 ps with twice the clock's
       spacing (build K), against 41.9 ps on run 21. Not met.
   * - W9
     - The events of banks 0 and 1 seem to cross 667 um, which would make
       them longer than byte 31 of the responses, and the section Timing
       budgets still speaks of buffered M4 wire.
     - low
     - The 328 nets at 667 um are bank 3's own, whose pins start at
       x = 586 um, so no count changes. The section Timing budgets now names
       M6 for the held buses.
     - ``scripts/cut_count.py`` by bank.
   * - W10
     - The plan had no acceptance figure and no check that held nets keep
       their layers, and its delays were not marked as estimates.
     - low
     - The acceptance is no overflow at the global route after the tree,
       and the delays are marked as estimates. The router reports the held
       nets that leave their layers at the detailed route.
     - not covered yet in CI.

Changes after release 1.2
-------------------------

Four faults of the frozen RTL were found by reading it against the
specification, the interface document and the requirements. No run of the
release 1.2 bench reaches any of them. Their fixes are patches in ``eco/`` on
copies of ``rtl/``, made as engineering changes (specification, section
Engineering changes). The bench runs that cover them are the extended
``parity``, ``misses`` and ``recycle`` runs of the patched bench, which fail on
release 1.2's RTL, and a structural check of the top's netlist for E4
(``runs/eco_25_changes.rst``, ``runs/eco_26_release_1_3.rst``).

Each fix was reviewed by a reader who had only the requirements, the
specification and the patch. The first fix of E1 refused the allocation on such
a tag miss. Its review (rows V1 and V2) and its timing on the routed partition
(row V6) led to the fix given here, which had a review of its own (row V5). The
first fix of E2 fed the take of the offered entry into the 64-entry choice; its
review (row V3) led to the fix given here, reviewed again (row V4). The fixes of
E3 and E4 had one review together (rows V7 to V9), which came after the first
layout runs of release 1.3 had started. Its one change to the RTL, in an
assertion, leaves the synthesized netlist byte for byte as it was.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - One bank, one set, one global ID. Loads of lines F, A, C and D fill
       ways 0, 2, 1 and 3. A load of A sector 1 misses its sector in way 2
       and its fill R1 is held. A load of A sector 2 reads way 2's tag with
       one bit inverted, so way 2's valid bits are cleared and sector 1 is
       poisoned but stays pending. The tag miss allocates way 1 for A. Once
       that fill writes A's tag, way 2 reads good and still matches through
       its pending sector, so ways 1 and 2 both hit and the hit way is
       encoded as 3. A load of A sector 3 then sets pending on way 3, whose
       fill writes A's data into line D, and a load of D sector 3 returns A's
       data with status OK.
     - high (data corruption)
     - A way matches only if it holds a valid sector or a pending sector that
       is not poisoned (specification, sections Lookup and Tag parity
       errors). The cleared way matches nothing, so A is held in way 1
       alone. An assertion in the lookup checks that at most one such way
       hits.
     - ``test=parity`` of the patched bench (sets 20 and 21): "a response
       whose data is another line's" on release 1.2's RTL and routed
       netlists, pass on the patched RTL. ``make model``, run
       ``pipeline_e1``: the counterexample on release 1.2's rule.
   * - E2
     - Entries 1 to 63 of the miss table are busy and entry 0 is offered. No
       read takes it in that cycle, for example because the L2 request queue
       is full. The table leaves the offered entry out of the next choice,
       finds nothing and drops its offer, and it keeps leaving entry 0 out
       while it holds index 0. The read at the head of its FIFO, and every
       event behind it, waits while an entry is free. When the last free
       entry is another one, it is offered only every other cycle.
     - medium (performance)
     - The table keeps an offered entry that no read takes, and masks entry
       0 only while it offers something, since a table that offers nothing
       holds index 0 (specification, section Misses, L2 and the fill
       buffer). Two assertions check the take and the index.
     - ``test=misses`` of the patched bench: "a read that waits while an
       entry is free" on release 1.2's RTL and routed netlists (entry 37:
       9 edges against at most 8; entry 0: no read in 48 edges), pass on
       the patched RTL.
   * - E3
     - All 16 local numbers are mapped. Port 2 presents a load with a new
       global ID X, and ports 0, 1 and 3 present loads with further new IDs
       back to back. The context table takes up the unmapped ID of the
       lowest-numbered port that waits, and ports 0 and 1 each present their
       next new ID while the other's recycle runs, so one of them always wins.
       X has no response after 4,000 cycles, and port 3 waits in the same
       way.
     - high (a port hangs)
     - A two-bit pointer holds the port taken up last, and the search starts
       after it, so a waiting ID is taken up after at most three others
       (specification, sections Context table and recycling and Bounds). An
       assertion checks that a capture takes a port that waits.
     - ``test=recycle`` of the patched bench, for each port as the waiting
       one: "a new global ID that waits past its turn" on release 1.2's RTL
       and on the RTL with E1 and E2 alone, and on release 1.2's routed
       netlists, pass with the fix and on release 1.3's routed netlists (the
       waiting load answered after at most 217 cycles).
   * - E4
     - The requirements ask for clock gates on the bank pipelines and the fill
       buffer. Both clock pins of each fill buffer register file run from the
       ungated root, and its read and write enables stop neither, so the four
       macros draw their clock power in every cycle (23.13 mW of the block's
       217.34 mW at the workload, run 19, an estimate on typical views).
     - medium (power)
     - Each register file's write clock is gated by the write decision, which
       is made from registers alone, and its read clock by the miss table's
       read stage, through
       ``l1d_clock_gate`` (specification, section Clock gating). The read
       output holds between reads, since its clock has no edge then.
     - ``make eco-check-fill-gates-test``: the structural check fails on
       release 1.2's netlist with 8 ungated clock pins, and passes on release
       1.3's synthesized and routed netlists. Every bench run, with the fill
       latency timed in ``test=misses`` (answer at edge f + 8).
   * - V1
     - Review of the first fix of E1: refusing the allocation contradicts
       the specification's "a tag miss allocates a way" and "the access
       carries on as if the entry were absent".
     - medium
     - The fix given in row E1 keeps both rules.
     - This review table.
   * - V2
     - Review of the first fix of E1: the assertion on the hit bits was not
       limited to lookups.
     - low
     - The hit bits are zero outside a compare, and the assertion now checks
       the ways that hold a line.
     - RTL assertion in every bench run.
   * - V3
     - Review of the first fix of E2: the take of the offered entry entered
       the 64-entry choice from the L2 interface, a new path on a top that
       has 6.9 ps of setup slack at SS.
     - medium
     - The take now reaches only the load enable of the seven offer flops.
     - Timing of release 1.3's top run (``runs/eco_26_release_1_3.rst``).
   * - V4
     - Review of the fix of E2: an entry that frees while nothing is on
       offer waits one cycle, and a take while nothing is offered would give
       entry 0 out twice.
     - low
     - The one-cycle wait is in the specification. A take needs an offer at
       the head of the FIFO, and an assertion checks it.
     - RTL assertion in every bench run.
   * - V5
     - Review of the fix of E1. No sequence breaks it, but a store that
       poisons the only pending sector of a fresh allocation leaves the way
       matching nothing, so the next load of the line is a tag miss that
       evicts a valid line and takes a second allocation register, where
       release 1.2 gave a sector or secondary miss. Four such pairs on one
       line take every way of the set and every allocation register of the
       bank until the fills return. The same follows a sweep or an
       invalidate of all. Data, status and order are unaffected. The review
       also asked whether the new assertion fires outside a lookup and
       whether the raw hit bits reach other logic: the hit bits are zero
       unless a load or store compares, and they reach only the C4
       decision.
     - medium (performance)
     - Open. A bit a way that a parity clear, sweep or invalidate sets and an
       allocation clears (128 flops a bank) would keep stores as in release
       1.2. The rate is not measured.
     - ``make model``, runs ``pipeline_read_parity`` and
       ``pipeline_both_parity`` (the model's first form of "no tag twice in
       a set" failed on the store case); not in the bench.
   * - V6
     - The first fix of E1 put the parity result into the allocation decision
       behind the free allocation register. On the routed partition that path
       came to -73.4 ps of setup slack (run 25, attempt 1).
     - high (timing)
     - The fix given in row E1 adds one gate behind each way's hit instead.
     - ``runs/eco_25_changes.rst``: attempts 2 to 4.
   * - V7
     - Review of the fix of E3: its assertion sampled the first clock edge,
       when the reset flop and the state are unknown, so a four-state
       simulation failed at that edge.
     - medium
     - The assertion skips the first edge, as every other assertion of the
       RTL does.
     - ``make eco-four-state`` (four-state reset check of the patched RTL).
   * - V8
     - Review of the fix of E3: the interface document gave neither the order
       in which waiting ports take up new IDs nor how long one waits.
     - low
     - The interface document (section Order and conflicts, row Recycling a
       local number) and the specification (sections Context table and
       recycling and Bounds) give the rule and its bound. The review worked
       the bound through and found it exact, three take-ups, each of which can
       be a whole recycle.
     - ``test=recycle`` of the patched bench.
   * - V9
     - Review of the fix of E4: the specification still had the register
       files' clocks on the root and their enables in place of gates, and its
       macro power figures assumed an edge in every cycle.
     - low
     - The specification (sections Memories, Clock gating and Power grid and
       IR drop) describes the gates, and the power figures are marked as full
       rate. The review found no functional difference at the ports or at the
       fill buffer's read data in lockstep runs against the RTL without the
       gates.
     - ``runs/eco_26_release_1_3.rst`` (fill buffer power before and after).

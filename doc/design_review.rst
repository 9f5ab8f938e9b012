=========================
Zeolite-L1D design review
=========================

The plan was reviewed before design work against the requirements alone. Each
row below is a fault that was shown with a concrete case, together with the fix
that the specification carries and the test or run that must show that the fix
holds. Rows R1 to R11 come from the first review. Rows S1 to S5 come from a
second review of the revised plan. Row S4A records the architecture change that
the fix of S4 made. A test or run marked "planned" does not exist yet.

Bench runs are named by their ``+test=`` plusarg. ``make model`` runs the two
protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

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
     - All line state is read and written in C4, so each operation sees the
       one before it. A fill carries its set, way and sector.
     - planned: ``test=review`` (miss, store and fill in adjacent slots, and
       two misses to one set in adjacent slots). planned: ``make model``
       (one way holds one line).
   * - R2
     - A sector miss on a line that was present or being allocated took a
       second way. The four sectors of one cold line filled all four ways with
       one tag and evicted three valid lines.
     - high
     - Only a tag miss allocates. A sector miss sets the pending bit in the way
       that matched.
     - planned: ``test=misses`` (four sectors of one cold line, then every
       sector hits in one way). planned: ``make model`` (no tag twice in a
       set).
   * - R3
     - The sweep read only the tag macros, and the in-flight count ended with
       the response. A miss of the old global ID, waiting in an allocation
       register, escaped the sweep. Its fill installed afterwards, and the new
       global ID that took the number hit that line. Invalidate-one-space had
       the same gap.
     - high
     - The count runs until the fill is installed or dropped. A number is
       swept only when its count is zero. The sweep compares the effective
       tags, allocation registers included, and poisons pending sectors.
     - planned: ``test=recycle`` (recycle with a slow fill outstanding).
       planned: ``test=control`` (invalidate-one-space with a miss in flight).
       planned: ``make model`` (no hit across global IDs, no reuse before
       sweep and drain).
   * - R4
     - Top responses used only free response slots. A port's stream of hits
       booked every slot, so a miss on that port waited as long as the stream
       lasted, holding its fill-buffer entry and any recycle waiting on its
       number.
     - medium
     - A top response that has waited 4 cycles blocks its port's load grants.
       Fill installs have the first claim on a bank's slot.
     - planned: ``test=conflicts`` (peak hit stream on one port with a miss
       outstanding, with a bound on the miss latency). planned: ``make model``
       (deadlock).
   * - R5
     - A one-bit generation in the read ID repeated after every reset. A fill
       for a read sent before a reset in mid-traffic matched the first miss
       after it and returned old data with status OK.
     - high
     - The L2 side is reset with the cache. The read ID is the 6-bit
       miss-table entry, and a fill whose ID is not outstanding is accepted
       and dropped.
     - planned: ``test=reset`` (reset in mid-traffic, an access in the first
       cycle after it, a fill with an ID that is not outstanding). planned:
       four-state simulation after reset.
   * - R6
     - An allocation register was freed only by a fill that installed. Four
       misses followed by stores to their sectors, or by an invalidate-all,
       dropped every fill and lost all four registers, and the bank never
       allocated again until reset.
     - high
     - Every primary fill frees its register, whether it installs or not.
       The plan also freed every register at invalidate-all. The
       specification keeps them instead and lets their primary fills free
       them (see S2).
     - planned: ``test=review`` (four misses, then invalidate-all or a store
       to each sector, then new misses allocate and later hit).
   * - R7
     - A fill with ``l2_fill_err`` installed a valid line. The next load hit
       and returned the bad data with status OK.
     - high
     - An error fill installs no data, answers its load with status L2 error
       and clears the pending bit.
     - planned: ``test=errors`` (the response carries the error, and the next
       load to the sector misses).
   * - R8
     - With each port's pins in a segment of its own, the widest spine cut,
       inside the cluster, was about 2,000 wires against about 1,580 that a
       52 um spine holds. A taller spine would have pushed the strip past
       6:1.
     - high
     - The load/store pins are interleaved by byte across the four ports. The
       strip is 150 um tall, with a 57 um spine and 93 um partitions.
     - planned: first placement and global route of ``l1d`` (congestion map
       and overflow against the cut counts of the specification).
   * - R9
     - The four fill-buffer macros, 28 um tall with M1 to M4 blocked, could
       not sit in the cluster without blocking spine tracks where the cut is
       widest.
     - high
     - The fill buffer stands two by two in the east column beside the
       ``l2_fill`` pins.
     - planned: first placement and global route of ``l1d`` (no overflow in
       the east column or at the cluster).
   * - R10
     - The top's earlier 2% share of static drop was estimated at 1.6% to
       3.3% over the data macro row, which draws about 3 W/mm².
     - medium
     - 0.6% in a partition, fed on all its M6 straps, and 2.4% in the top,
       with dense M8 and M9 over the data row and via stacks onto every
       partition M6 strap.
     - planned: static IR on the first complete grid of ``l1d_bank`` and of
       ``l1d``.
   * - R11
     - The top's estimate of 16,000 cells and 10,000 flops was below what its
       own structures need, before spine repeaters and hold buffers at the
       macro inputs.
     - low
     - The plan gives 16,000 to 20,000 cells at synthesis and counts
       repeaters and hold buffers apart. The specification's ceiling is
       unchanged. The specification's own estimate has since risen (see
       S4A).
     - planned: cell count at the first synthesis of each level, recorded
       in runs/.
   * - S1
     - A tag miss gave way 2 of a set to line B while the tag macro still
       held line A. Lookups compared the macro entries as well as the
       allocation registers, so a load to another sector of A matched way 2
       by the old entry, took a sector miss and installed A's data into way 2.
       Loads of B then hit A's data.
     - high
     - An allocation register replaces its way's macro entry while it is
       live, and a way matches only when it has a valid or pending sector.
     - planned: ``test=review`` (load to the replaced line while the new
       line's miss is outstanding). planned: ``make model``.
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
     - planned: ``test=review`` (dropped primary fill followed by a fill of
       another sector of the line). planned: ``test=errors`` (primary fill
       with an L2 error).
   * - S3
     - The plan did not say when a store is acknowledged. A store acknowledged
       as it left the port could still wait in a bank queue, so a fence that
       waited for the acknowledgement let a later store to another bank reach
       the L2 first.
     - high
     - A store is acknowledged only after the L2 has accepted it. A denied
       store is acknowledged when its event reaches the head of the bank's
       event FIFO.
     - planned: ``test=stores`` (acknowledgement after the L2 transfer, and a
       load on another port after the acknowledgement sees the store).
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
     - planned: ``test=conflicts`` (sustained rate under bank conflicts).
       planned: ``test=workload`` (peak rate of conflict-free hits).
       planned: ``make model``.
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
     - planned: ``test=errors`` (fills without read permission, loads and
       stores on lines without permission). planned: ``test=stores``.
   * - S4A
     - Not a failing case. The fix of S4 changes the request crossbar, which
       now drives four port request buses to every bank plus a command for
       each bank, and the bank queues, which are now four in each bank.
     - change
     - The budgets it touches are recomputed in the specification. The
       widest spine cut grows to 1,561 wires and keeps about 3.5 um of the
       spine. The partition's queues shrink, while the top gains store
       registers and a store-data buffer. Both are estimates until the runs
       named here exist.
     - planned: first placement and global route of ``l1d``. planned: cell
       count at the first synthesis of each level. planned:
       ``test=conflicts``. planned: ``make model``.

The first review also fixed a minor point. The range of the strip's aspect is
bounded by the data macro row, about 178 um a partition, and not by a margin on
cell area. It also noted two rules that the plan did not give, the answer to a
control packet on ports 1 to 3 and the outcome of a tag parity error. The
specification settles both in its section Decisions settled here.

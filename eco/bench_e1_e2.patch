Bench for E1 and E2: the parity run plays a one-read tag parity error on a line with a pending sector, and the misses
run times reads while one miss-table entry is free; the scoreboard now starts each sector from its own data, not zero.
diff --git a/tb/README.rst b/tb/README.rst
index 662ffb2..b219325 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -49,13 +49,17 @@ Run           Stimulus and checks                                              R
               loads to a busy bank, saturated random banks (at least 3,000),                  over 1,000 cycles
               partial stores under L2 back-pressure, misses with the L2
               mostly stalled.
-``misses``    Random misses, evictions and secondary misses, stray fills       R2, R5         ``l2_requests_per_kcycle``,
+``misses``    Random misses, evictions and secondary misses, stray fills       R2, R5, E2     ``l2_requests_per_kcycle``,
               during traffic and while idle, 40 fills each followed in the                    over 400 cycles
               next cycle by a second fill for its ID with other data, which
-              must be dropped, all 64 miss-table entries in use, four lines in
+              must be dropped, all 64 miss-table entries in use, reads timed
+              while one entry is free (entry 37, then entry 0), four lines in
               every way of a set, then a backlog of misses that must give one
               L2 request in each cycle of 400 with the L2 always ready (1,000)
               and in each ready cycle of 300 with the L2 ready half the time.
+              A timed read must reach the L2 within 8 edges of its load's
+              port transfer, or within 3 edges of the end of an L2 hold that
+              kept it behind two stores.
 ``stores``    Same-port order on hits and misses, stores to pending sectors,   S3, S5
               acknowledgements held while the L2 takes no request, every
               store-data slot in use.
@@ -83,12 +87,15 @@ Run           Stimulus and checks                                              R
               registers taking the permissions of an early sector fill, and a
               fill install after a read of a tag row that was never written.
 ``parity``    Read upsets of tag entries made by the tag macro's model         Tag parity
-              (``+fakeram_32x46_upset_*``, given with the run), in four sets   errors (spec)
+              (``+fakeram_32x46_upset_*``, given with the run), in four sets   errors (spec),
               of bank 0, so that line A takes each way in turn behind 0 to 3
-              filler lines: line B's lookup reads line A's entry with bit 0
+              filler lines: line B's lookup reads line A's entry with bit 0    E1
               inverted, and line A must then miss and read the L2; line B
-              must still hit while the set has room. The run fails without
-              its plusargs.
+              must still hit while the set has room. Then, after a reset,
+              the upset hits line A in way 2 of sets 20 and 21 while a
+              sector of A is pending with its fill held, and the loads that
+              follow must return their own sector, the loads of D's sector
+              3 too. The run fails without its plusargs.
 ``latency``   16 warm lines, then 16 hits one at a time on every port and
               bank, and eight steps of four ports at once on four banks. All
               48 must hit and be timed. Played by ``make latency-netlists``,
@@ -201,11 +208,16 @@ run little. The record of the first runs is ``runs/hit_latency_netlists.rst``.
 Limits
 ------
 
-- The bench does not reach inside ``dut``. Tag parity errors come only from the
-  tag macro model's read upset (the ``parity`` run, bit 0 of a tag entry, in
-  bank 0) and from tag rows that were never written, where a simulation starts
-  them with bad parity (the random and all-ones starts of gate-level
-  simulation, not the zero start of ``make bench``). A parity error in the
-  other groups of an entry, in banks 1 to 3 or during a sweep is not made.
+- The bench reaches inside ``dut`` only in the ``parity`` run, which reads the
+  tag macros, state flops and allocation registers of bank 0 to find a tag in
+  two ways of a set. A netlist has none of these names, so its build defines
+  ``L1D_TB_NETLIST``, which leaves that check out and keeps the checks at the
+  pins.
+- Tag parity errors come only from the tag macro model's read upset (the
+  ``parity`` run, bit 0 of a tag entry, in bank 0) and from tag rows that were
+  never written, where a simulation starts them with bad parity (the random and
+  all-ones starts of gate-level simulation, not the zero start of ``make
+  bench``). A parity error in the other groups of an entry, in banks 1 to 3 or
+  during a sweep is not made.
 - Bank outputs that the top ignores (a bank response for an operation that the
   top did not grant as a load) cannot be seen at the pins of ``l1d``.
diff --git a/tb/l1d_tb_env_pkg.sv b/tb/l1d_tb_env_pkg.sv
index 3b1b2c1..148cc99 100644
--- a/tb/l1d_tb_env_pkg.sv
+++ b/tb/l1d_tb_env_pkg.sv
@@ -38,6 +38,13 @@ package l1d_tb_env_pkg;
     int reads_open;
     int ids_open_at_reset[$];
 
+    // Fills held back by sector, fills let through by ID while hold_fills is set, the IDs of
+    // the open L2 reads and the ID of each sector's last read
+    bit held_sectors[sector_key_t];
+    bit passed_ids[int];
+    bit open_ids[int];
+    int read_ids[sector_key_t];
+
     // L2 request port, counted over the cycles out of reset
     longint request_cycles;
     longint request_ready_cycles;
@@ -80,6 +87,10 @@ package l1d_tb_env_pkg;
       fills_delivered = 0;
       reads_open = 0;
       ids_open_at_reset.delete();
+      held_sectors.delete();
+      passed_ids.delete();
+      open_ids.delete();
+      read_ids.delete();
       request_cycles = 0;
       request_ready_cycles = 0;
       requests_accepted = 0;
@@ -179,6 +190,25 @@ package l1d_tb_env_pkg;
       board.model.slow_sector_table[sector_key(gid, vaddr)] = cycles;
     endfunction
 
+    function void hold_sector(bit [15:0] gid, bit [48:0] vaddr);
+      held_sectors[sector_key(gid, vaddr)] = 1'b1;
+    endfunction
+
+    function void release_sector(bit [15:0] gid, bit [48:0] vaddr);
+      held_sectors.delete(sector_key(gid, vaddr));
+    endfunction
+
+    // Let one fill with this ID through while hold_fills is set
+    function void pass_fill(int id);
+      passed_ids[id] = 1'b1;
+    endfunction
+
+    function int read_id(bit [15:0] gid, bit [48:0] vaddr);
+      sector_key_t key;
+      key = sector_key(gid, vaddr);
+      return read_ids.exists(key) ? read_ids[key] : -1;
+    endfunction
+
     // End the run at once
     function void abort(string message);
       board.fail(message);
diff --git a/tb/l1d_tb_l2_model.sv b/tb/l1d_tb_l2_model.sv
index 5747fb8..955f8c0 100644
--- a/tb/l1d_tb_l2_model.sv
+++ b/tb/l1d_tb_l2_model.sv
@@ -9,6 +9,7 @@ module l1d_tb_l2_model
 );
 
   typedef struct {
+    sector_key_t key;
     bit [5:0]   id;
     bit [255:0] data;
     bit [1:0]   perm;
@@ -73,6 +74,7 @@ module l1d_tb_l2_model
     if (l2.req_op == 1'b0) begin
       key = {l2.req_gid, l2.req_addr};
       line = key[59:2];
+      fill.key = key;
       fill.id = l2.req_id;
       fill.err = env.board.model.has_error(line);
       fill.perm = env.board.model.permission(line);
@@ -83,6 +85,8 @@ module l1d_tb_l2_model
       waiting.push_back(fill);
       id_busy[l2.req_id] = 1;
       env.reads_open++;
+      env.open_ids[l2.req_id] = 1'b1;
+      env.read_ids[key] = l2.req_id;
     end
   endfunction
 
@@ -122,6 +126,7 @@ module l1d_tb_l2_model
             env.ids_open_at_reset.push_back(id);
       end
       env.reads_open = 0;
+      env.open_ids.delete();
       waiting.delete();
       presenting = 0;
       stray = 0;
@@ -173,6 +178,8 @@ module l1d_tb_l2_model
             id_busy[current.id] = 0;
             id_last_fill[current.id] = env.cycle;
             env.reads_open--;
+            env.open_ids.delete(current.id);
+            env.passed_ids.delete(current.id);
             env.fills_delivered++;
 
             // Send the same ID again in the next cycle, with other data, which the cache must drop
@@ -225,11 +232,13 @@ module l1d_tb_l2_model
       end
 
       // Fills that are due, in any order
-      if (!presenting && !env.hold_fills && rng.chance(env.fill_percent)) begin
+      // A held sector's fill waits, and while fills are held only the IDs let through go.
+      if (!presenting && (!env.hold_fills || env.passed_ids.num() > 0) && rng.chance(env.fill_percent)) begin
         int due[$];
         due.delete();
         foreach (waiting[index])
-          if (waiting[index].due <= env.cycle)
+          if (waiting[index].due <= env.cycle && !env.held_sectors.exists(waiting[index].key) &&
+              (!env.hold_fills || env.passed_ids.exists(int'(waiting[index].id))))
             due.push_back(index);
         if (due.size() > 0) begin
           int chosen;
diff --git a/tb/l1d_tb_runs.sv b/tb/l1d_tb_runs.sv
index 30e9bb1..431f38f 100644
--- a/tb/l1d_tb_runs.sv
+++ b/tb/l1d_tb_runs.sv
@@ -111,6 +111,58 @@ module l1d_tb_runs
       env.board.fail(message);
   endfunction
 
+  task automatic wait_done(l1d_request request, string what, int limit = 400);
+    longint start;
+    start = env.cycle;
+    while (!request.done) begin
+      @(posedge clk);
+      if (env.cycle - start > limit)
+        env.abort($sformatf("%s: %s has no response after %0d cycles", what, request.describe(), limit));
+    end
+  endtask
+
+  task automatic wait_read(l1d_request request, string what, int limit = 400);
+    longint start;
+    start = env.cycle;
+    while (!request.read_seen) begin
+      @(posedge clk);
+      if (env.cycle - start > limit)
+        env.abort($sformatf("%s: %s sent no L2 read in %0d cycles", what, request.describe(), limit));
+    end
+  endtask
+
+  // Name the sector whose data a load returned with status OK, when it is not its own
+  function automatic void check_own_data(l1d_request request, string what);
+    l1d_history entry;
+    l1d_history other;
+    sector_key_t owner;
+    string whose;
+    bit found;
+    if (!request.done || request.status != STATUS_OK)
+      return;
+    entry = env.board.model.get(request.key());
+    for (int index = 0; index < entry.values.size(); index++)
+      if (request.data == entry.values[index])
+        return;
+    found = 0;
+    foreach (env.board.model.history[key])
+      if (!found && key != request.key()) begin
+        other = env.board.model.history[key];
+        foreach (other.values[index])
+          if (other.values[index] == request.data) begin
+            found = 1;
+            owner = key;
+          end
+      end
+    if (found) begin
+      whose = owner[59:2] == request.line() ? "another sector's of its line" : "another line's";
+      env.board.fail($sformatf("%s: %s: a response whose data is %s (gid %04h vaddr %013h)", what,
+                               request.describe(), whose, owner[59:44], {owner[43:0], 5'b0}));
+    end else
+      env.board.fail($sformatf("%s: %s: a response with status OK whose data is no sector's, a stale data output",
+                               what, request.describe()));
+  endfunction
+
   function automatic int count_missed(l1d_request loads[$]);
     int count;
     count = 0;
@@ -393,6 +445,8 @@ module l1d_tb_runs
     env.hold_fills = 0;
     drain("miss table full");
 
+    miss_entry_timing(gids[0]);
+
     // Four misses to one set that are all pending take the four ways, so every
     // way of every bank then holds a line that must hit
     phase("four lines a set in every way");
@@ -420,6 +474,138 @@ module l1d_tb_runs
     l2_request_rate(gids[0]);
   endtask
 
+  // Reads while one miss-table entry is free
+  //
+  // A read takes a free miss-table entry as it enters the L2 request queue, and it waits at the
+  // head of its event FIFO only while no entry is free. A load to an idle bank, accepted at edge a
+  // (the end of C0), is granted in C1, and its event register is written at the end of C5. The
+  // event is in its FIFO at the end of C6, leaves it in C7 as the read takes its entry, and is
+  // presented in C8, so an L2 that is ready accepts it at edge a + 8. Behind two stores that a
+  // held L2 keeps in both entries of the L2 request queue, the read waits in its FIFO. Once the L2
+  // is ready again it takes a request in every cycle, the stores at the first two edges and the
+  // read at the third, since the read leaves its FIFO in the cycle after the first store leaves
+  // the queue and is presented in the next.
+  localparam int MISS_READ_EDGES   = 8;
+  localparam int QUEUED_READ_EDGES = 3;
+
+  // Let the held fill of one ID through and wait until its entry has ended
+  task automatic free_entry(int id);
+    int delivered;
+    longint start;
+    if (!env.open_ids.exists(id))
+      env.abort($sformatf("miss-table entry %0d has no open L2 read to end", id));
+    delivered = env.fills_delivered;
+    start = env.cycle;
+    env.pass_fill(id);
+    while (env.fills_delivered == delivered) begin
+      tick();
+      if (env.cycle - start > 200)
+        env.abort($sformatf("the fill for ID %0d was not delivered", id));
+    end
+    // The response goes out 8 cycles after the fill, and the entry ends with its launch
+    tick(24);
+  endtask
+
+  // Time one read, from its load's port transfer or from the end of an L2 hold, and give the
+  // entry that it took. Each gap of idle cycles offers the free entry without a read to take it.
+  task automatic timed_read(bit [15:0] gid, int trial, int free_id, int gap, bit behind_stores, string what,
+                            output int taken);
+    l1d_request read;
+    l1d_request stores[$];
+    bit [48:0] address;
+    longint start;
+    string since;
+    string late;
+    int bound;
+    int other;
+    if (free_id >= 0)
+      free_entry(free_id);
+    tick(behind_stores ? 12 : 12 + gap);
+    if (behind_stores) begin
+      env.hold_requests = 1;
+      tick(2);
+      for (int port = 1; port < 3; port++)
+        stores.push_back(env.store(port, gid, make_vaddr(spread(35'h2_F800 + 35'(trial * 4 + port)), trial % SETS, port, port),
+                                   env.rng.wide(), 32'hFFFF_FFFF));
+      tick(12);
+    end
+    address = make_vaddr(spread(35'h2_F000 + 35'(trial)), trial % SETS, 3, trial % SECTORS);
+    read = env.load(0, gid, address);
+    start = env.cycle;
+    while (!read.accepted) begin
+      tick();
+      if (env.cycle - start > 60)
+        env.abort($sformatf("%s: the timed load was not accepted", what));
+    end
+    if (behind_stores) begin
+      tick(16 + gap);
+      foreach (stores[index])
+        check(stores[index].accepted && !stores[index].sent, $sformatf("%s: %s reached the L2 while it was held", what, stores[index].describe()));
+      check(!read.read_seen, $sformatf("%s: the read reached the L2 while it was held", what));
+      env.hold_requests = 0;
+      start = env.cycle;
+      bound = QUEUED_READ_EDGES;
+      since = "the end of the L2 hold";
+    end else begin
+      start = read.accept_cycle;
+      bound = MISS_READ_EDGES;
+      since = "its port transfer";
+    end
+    while (!read.read_seen && env.cycle <= start + bound + 40)
+      tick();
+    late = read.read_seen ? $sformatf("%0d edges", read.read_cycle - start) : $sformatf("no read in %0d edges", bound + 40);
+    $display("[%0d] %s: L2 read after %s, %s", env.cycle, what, since, late);
+    check(read.read_seen && read.read_cycle - start <= bound,
+          $sformatf("%s: a read that waits while an entry is free: %s, L2 read after %s, %s, expected at most %0d",
+                    what, read.describe(), since, late, bound));
+
+    // End another entry, so that a read that waits takes that one
+    if (!read.read_seen) begin
+      other = -1;
+      foreach (env.open_ids[id])
+        if (other < 0)
+          other = id;
+      if (other >= 0)
+        free_entry(other);
+      wait_read(read, what);
+    end
+    taken = env.read_id(gid, address);
+  endtask
+
+  // The table holds 64 reads whose fills are held, and one fill is let through at a time, so that
+  // one entry is free for each timed read. Entry 37 comes first, then entry 0. A table that offered
+  // its last entry only in every other cycle would make one of each pair of trials, one idle cycle
+  // apart, a cycle late. After a read that waits, the entry that let it go is ended and entry 0 is
+  // again the only free one.
+  task automatic miss_entry_timing(bit [15:0] gid);
+    int entry;
+    int start;
+    phase("a read with every miss-table entry free, alone and behind two held stores");
+    env.set_l2(5, 40, 100, 100);
+    timed_read(gid, 0, -1, 0, 0, "every entry free", entry);
+    drain("a read with every entry free");
+    timed_read(gid, 1, -1, 0, 1, "every entry free, behind two stores", entry);
+    drain("a read behind two stores");
+
+    phase("reads while one miss-table entry is free");
+    env.hold_fills = 1;
+    for (int index = 0; index < FILL_IDS; index++)
+      void'(env.load(index % PORTS, gid, make_vaddr(spread(35'h2_E000 + 35'(index)), index % SETS, index % BANKS, index % SECTORS)));
+    start = env.cycle;
+    while (env.reads_open < FILL_IDS && env.cycle - start < 400)
+      tick();
+    check(env.reads_open == FILL_IDS, $sformatf("%0d L2 reads open with fills held, expected %0d", env.reads_open, FILL_IDS));
+    entry = 37;
+    timed_read(gid, 2, entry, 0, 0, $sformatf("entry %0d the only free one", entry), entry);
+    timed_read(gid, 3, entry, 1, 0, $sformatf("entry %0d the only free one, a cycle later", entry), entry);
+    timed_read(gid, 4, entry, 0, 1, $sformatf("entry %0d the only free one, behind two stores", entry), entry);
+    timed_read(gid, 5, entry, 1, 1, $sformatf("entry %0d the only free one, behind two stores, a cycle later", entry), entry);
+    timed_read(gid, 6, 0, 0, 1, "entry 0 the only free one, behind two stores", entry);
+    timed_read(gid, 7, env.open_ids.exists(0) ? 0 : -1, 0, 0, "entry 0 the only free one", entry);
+    env.hold_fills = 0;
+    drain("reads with one entry free");
+  endtask
+
   // Misses wait in full event FIFOs while the L2 is held, and then keep the L2
   // request port busy in every cycle of both windows
   task automatic l2_request_rate(bit [15:0] gid);
@@ -1329,7 +1515,169 @@ module l1d_tb_runs
       if (round + 2 <= PARITY_WAYS)
         check(!b_again.read_seen, $sformatf("round %0d: line B missed although no parity error touched its entry", round));
     end
+
+    parity_pending_sector(gid);
+  endtask
+
+  // Parity error on a line with a pending sector
+  //
+  // In one set of bank 0, lines F, A, C and D take ways 0, 2, 1 and 3 from the reset state of the
+  // replacement bits. Line A's fill for sector 0 is held until a hit on F and a miss of A's sector
+  // 1 in way 2 have passed, and the L2 then holds that sector's fill (R1) to the end of the case.
+  // The lookup of A's sector 2 is then way 2's first read of line A's entry, which the upset
+  // inverts. Way 2 keeps its pending sector, so this miss puts line A into way 1, and from then on
+  // way 2 must match nothing. A load of A's sector 3 (or 2 again) follows while R1 is held, then
+  // a load of D's sector 3, and each must return its own sector.
+  //
+  // The model upsets the first read of every row that holds line A's tag, so before a reset that
+  // starts the cases, line A's entry is written into way 1 of each case's set and read once. That
+  // leaves only way 2's upset armed there.
+
+  localparam int PARITY_PENDING_SETS[2] = '{20, 21};
+
+  function automatic bit [48:0] pending_line(string name, int set, int sector);
+    bit [34:0] tag;
+    case (name)
+      "A":     tag = PARITY_TAG_A;
+      "C":     tag = spread(35'h6_2000 + 35'(set));
+      "D":     tag = spread(35'h6_3000 + 35'(set));
+      default: tag = spread(35'h6_1000 + 35'(set));
+    endcase
+    return make_vaddr(tag, set, 0, sector);
+  endfunction
+
+  // Lines F, D and A take ways 0, 2 and 1, and the hit on F is way 1's first read of A's entry
+  task automatic parity_pending_sector(bit [15:0] gid);
+    string names[4];
+    names = '{"F", "D", "A", "F"};
+    foreach (PARITY_PENDING_SETS[index]) begin
+      phase($sformatf("line A's entry into way 1 of set %0d, read once", PARITY_PENDING_SETS[index]));
+      foreach (names[line]) begin
+        void'(env.load(0, gid, pending_line(names[line], PARITY_PENDING_SETS[index], 0)));
+        drain("a line before the reset");
+      end
+    end
+    reset_cache(16);
+    tick(12);
+    parity_pending_case(gid, PARITY_PENDING_SETS[0], 3);
+    parity_pending_case(gid, PARITY_PENDING_SETS[1], 2);
+  endtask
+
+  task automatic parity_pending_case(bit [15:0] gid, int set, int last_sector);
+    string what;
+    string twice;
+    string names[4];
+    l1d_request first[4];
+    l1d_request f_hit;
+    l1d_request a_sector1;
+    l1d_request a_sector2;
+    l1d_request a_last;
+    l1d_request d_last;
+    l1d_request a_again;
+    what = $sformatf("set %0d", set);
+    twice = "";
+
+    phase($sformatf("%s: lines F, A, C and D into ways 0, 2, 1 and 3, with A's fill held", what));
+    env.hold_sector(gid, pending_line("A", set, 0));
+    names = '{"F", "A", "C", "D"};
+    foreach (first[line])
+      first[line] = env.load(0, gid, pending_line(names[line], set, 0));
+    wait_done(first[0], what);
+    wait_done(first[2], what);
+    wait_done(first[3], what);
+    tick(8);
+    f_hit = env.load(0, gid, pending_line("F", set, 0));
+    wait_done(f_hit, what);
+    check(!f_hit.read_seen, $sformatf("%s: %s missed, expected a hit in way 0", what, f_hit.describe()));
+
+    phase($sformatf("%s: A's sector 1 misses in way 2, and the L2 holds its fill", what));
+    env.hold_sector(gid, pending_line("A", set, 1));
+    a_sector1 = env.load(0, gid, pending_line("A", set, 1));
+    wait_read(a_sector1, what);
+    env.release_sector(gid, pending_line("A", set, 0));
+    wait_done(first[1], what);
+    tick(12);
+
+    phase($sformatf("%s: A's sector 2, whose lookup reads way 2's entry with one bit inverted", what));
+    a_sector2 = env.load(0, gid, pending_line("A", set, 2));
+    wait_done(a_sector2, what);
+    check(a_sector2.read_seen, $sformatf("%s: %s hit, expected a miss", what, a_sector2.describe()));
+    tick(12);
+    peek_tag_twice(set, what, twice);
+
+    phase($sformatf("%s: A's sector %0d while its sector 1 fill is held, then D's sector 3", what, last_sector));
+    a_last = env.load(0, gid, pending_line("A", set, last_sector));
+    wait_done(a_last, what);
+    check(!a_sector1.done, $sformatf("%s: %s was answered before its fill was let through", what, a_sector1.describe()));
+    check_own_data(a_last, what);
+    tick(12);
+    peek_tag_twice(set, what, twice);
+    d_last = env.load(0, gid, pending_line("D", set, 3));
+    wait_done(d_last, what);
+    check_own_data(d_last, what);
+    peek_tag_twice(set, what, twice);
+
+    // Sector 0 was valid only in way 2 when the upset cleared it
+    env.release_sector(gid, pending_line("A", set, 1));
+    drain(what);
+    a_again = env.load(0, gid, pending_line("A", set, 0));
+    drain(what);
+    check(a_again.read_seen, $sformatf("%s: %s hit after way 2's parity error, expected a miss", what, a_again.describe()));
+  endtask
+
+`ifndef L1D_TB_NETLIST
+  // Find a line in two ways of one set of bank 0, from its state flops, allocation registers and
+  // tag macros. Netlists keep none of these names, so a netlist build defines L1D_TB_NETLIST.
+  function automatic bit [45:0] tag_entry(int set, int way);
+    case (way)
+      0:       return l1d_tb.dut.u_bank0.u_tags.u_ram_way0.u_macro.mem[set];
+      1:       return l1d_tb.dut.u_bank0.u_tags.u_ram_way1.u_macro.mem[set];
+      2:       return l1d_tb.dut.u_bank0.u_tags.u_ram_way2.u_macro.mem[set];
+      default: return l1d_tb.dut.u_bank0.u_tags.u_ram_way3.u_macro.mem[set];
+    endcase
+  endfunction
+
+  function automatic bit entry_parity_good(bit [45:0] entry);
+    bit [40:0] bits;
+    bits = entry[40:0];
+    return entry[45:41] == {^bits[40:33], ^bits[32:25], ^bits[24:17], ^bits[16:9], ^bits[8:0]};
+  endfunction
+
+  task automatic peek_tag_twice(int set, string what, inout string twice);
+    bit [38:0] line[4];
+    bit        holds[4];
+    bit [15:0] active;
+    bit [45:0] entry;
+    if (twice != "")
+      return;
+    // Count a way as holding a line only with a valid sector or a pending sector that is not
+    // poisoned (specification, section Lookup). After a parity error a way can keep its tag and
+    // a poisoned pending sector, and it then holds nothing.
+    active = l1d_tb.dut.u_bank0.u_state.valid[set] |
+             (l1d_tb.dut.u_bank0.u_state.pending[set] & ~l1d_tb.dut.u_bank0.u_state.poison[set]);
+    for (int way = 0; way < 4; way++) begin
+      entry = tag_entry(set, way);
+      holds[way] = |active[way*SECTORS +: SECTORS] && entry_parity_good(entry);
+      line[way] = entry[38:0];
+      for (int index = 0; index < 4; index++)
+        if (l1d_tb.dut.u_bank0.u_lookup.live[index] && l1d_tb.dut.u_bank0.u_lookup.alloc_set[index] == set &&
+            l1d_tb.dut.u_bank0.u_lookup.alloc_way[index] == way) begin
+          holds[way] = |active[way*SECTORS +: SECTORS];
+          line[way] = {l1d_tb.dut.u_bank0.u_lookup.alloc_number[index], l1d_tb.dut.u_bank0.u_lookup.alloc_tag[index]};
+        end
+    end
+    for (int a = 0; a < 4; a++)
+      for (int b = a + 1; b < 4; b++)
+        if (twice == "" && holds[a] && holds[b] && line[a] == line[b]) begin
+          twice = $sformatf("%s: a tag in two ways of a set: ways %0d and %0d of bank 0 set %0d both hold number %0d tag %09h",
+                            what, a, b, set, line[a][38:35], line[a][34:0]);
+          env.board.fail(twice);
+        end
+  endtask
+`else
+  task automatic peek_tag_twice(int set, string what, inout string twice);
   endtask
+`endif
 
   // Random run
 
diff --git a/tb/l1d_tb_scoreboard_pkg.sv b/tb/l1d_tb_scoreboard_pkg.sv
index 1165a9a..ffc8509 100644
--- a/tb/l1d_tb_scoreboard_pkg.sv
+++ b/tb/l1d_tb_scoreboard_pkg.sv
@@ -38,10 +38,14 @@ package l1d_tb_scoreboard_pkg;
       slow_sector_table.delete();
     endfunction
 
+    // Pass the first contents through a variable, because a constructor argument that is a
+    // function call arrives as zero in Verilator 5.046, and every sector then started as zero.
     function l1d_history get(sector_key_t key);
       l1d_history entry;
+      bit [255:0] first;
       if (!history.exists(key)) begin
-        entry = new(initial_data(key));
+        first = initial_data(key);
+        entry = new(first);
         history[key] = entry;
       end
       return history[key];

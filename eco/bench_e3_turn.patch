Bench for E3 and E4: the recycle run makes a new global ID wait at each port in turn while the three other ports bring
new IDs back to back, and the misses run times 24 fills to the response edge of their load.
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -49,8 +49,8 @@
               loads to a busy bank, saturated random banks (at least 3,000),                  over 1,000 cycles
               partial stores under L2 back-pressure, misses with the L2
               mostly stalled.
-``misses``    Random misses, evictions and secondary misses, stray fills       R2, R5, E2     ``l2_requests_per_kcycle``,
-              during traffic and while idle, 40 fills each followed in the                    over 400 cycles
+``misses``    Random misses, evictions and secondary misses, stray fills       R2, R5, E2,    ``l2_requests_per_kcycle``,
+              during traffic and while idle, 40 fills each followed in the     E4             over 400 cycles
               next cycle by a second fill for its ID with other data, which
               must be dropped, all 64 miss-table entries in use, reads timed
               while one entry is free (entry 37, then entry 0), four lines in
@@ -59,14 +59,26 @@
               and in each ready cycle of 300 with the L2 ready half the time.
               A timed read must reach the L2 within 8 edges of its load's
               port transfer, or within 3 edges of the end of an L2 hold that
-              kept it behind two stores.
+              kept it behind two stores. Last, 24 misses go one at a time to
+              every port and bank, with L2 latencies of 2 to 20 cycles, some
+              with an L2 error or without read permission, and a fill
+              accepted at edge *f* must answer its load at edge *f* + 8.
 ``stores``    Same-port order on hits and misses, stores to pending sectors,   S3, S5
               acknowledgements held while the L2 takes no request, every
               store-data slot in use.
-``recycle``   Sixteen IDs, recycle of the least recently used ID while its     R3
-              fill is slow, the recycled ID coming back, twenty IDs on shared
-              addresses, and a recycle while a load of the recycled ID waits
+``recycle``   Sixteen IDs, recycle of the least recently used ID while its     R3, E3         ``new_id_wait_cycles``, from
+              fill is slow, the recycled ID coming back, twenty IDs on shared                 the new ID's transfer to its
+              addresses, and a recycle while a load of the recycled ID waits                  response
               in a stalled bank queue, for each of the 16 banks and ports.
+              Last, for each port in turn, 16 IDs are mapped after a reset,
+              and the three other ports present loads with new IDs back to
+              back while the L2 answers every read two cycles after accepting
+              it. A new ID at the waiting port, offered as the other ports
+              start and then in the recycles that follow a take-up of each
+              other port, must be taken up behind at most three take-ups of
+              other ports' new IDs, and so must every new ID of the other
+              ports. A take-up is seen as the L2 read of the load that waited
+              for it.
 ``control``   Invalidate-all, refused packets, invalidate-one-space with a     R3
               miss in flight and of an unmapped ID, sweeps under load at
               intervals 1, 2, 0 and 12.
diff --git a/tb/l1d_tb_env_pkg.sv b/tb/l1d_tb_env_pkg.sv
--- a/tb/l1d_tb_env_pkg.sv
+++ b/tb/l1d_tb_env_pkg.sv
@@ -39,11 +39,12 @@
     int ids_open_at_reset[$];
 
     // Fills held back by sector, fills let through by ID while hold_fills is set, the IDs of
-    // the open L2 reads and the ID of each sector's last read
+    // the open L2 reads, the ID of each sector's last read and the edge of its last fill
     bit held_sectors[sector_key_t];
     bit passed_ids[int];
     bit open_ids[int];
     int read_ids[sector_key_t];
+    longint fill_cycles[sector_key_t];
 
     // L2 request port, counted over the cycles out of reset
     longint request_cycles;
@@ -91,6 +92,7 @@
       passed_ids.delete();
       open_ids.delete();
       read_ids.delete();
+      fill_cycles.delete();
       request_cycles = 0;
       request_ready_cycles = 0;
       requests_accepted = 0;
diff --git a/tb/l1d_tb_l2_model.sv b/tb/l1d_tb_l2_model.sv
--- a/tb/l1d_tb_l2_model.sv
+++ b/tb/l1d_tb_l2_model.sv
@@ -181,6 +181,7 @@
             env.open_ids.delete(current.id);
             env.passed_ids.delete(current.id);
             env.fills_delivered++;
+            env.fill_cycles[current.key] = env.cycle;
 
             // Send the same ID again in the next cycle, with other data, which the cache must drop
             if (env.echoes_wanted > 0) begin
diff --git a/tb/l1d_tb_runs.sv b/tb/l1d_tb_runs.sv
--- a/tb/l1d_tb_runs.sv
+++ b/tb/l1d_tb_runs.sv
@@ -472,6 +472,7 @@
                        make_vaddr(spread(35'h2_0000 + 35'(env.rng.below(12))), env.rng.below(4), env.rng.below(BANKS), env.rng.below(SECTORS))));
     drain("reload");
     l2_request_rate(gids[0]);
+    fill_response_timing(gids[1]);
   endtask
 
   // Reads while one miss-table entry is free
@@ -651,6 +652,41 @@
     drain("L2 request rate");
   endtask
 
+  // A fill accepted at edge f answers its load at edge f + 8 while its entry is the only one ready.
+  // The misses go one at a time on every port and bank, with L2 latencies of 2 to 20 cycles and
+  // idle gaps of up to 60, and some with an L2 error or without read permission.
+  localparam int FILL_RESPONSE_EDGES = 8;
+
+  task automatic fill_response_timing(bit [15:0] gid);
+    phase("a fill answers its load 8 edges after it is accepted");
+    tick(40);
+    for (int trial = 0; trial < 24; trial++) begin
+      l1d_request miss;
+      bit [48:0] address;
+      int latency;
+      string edges;
+      address = make_vaddr(spread(35'h2_D000 + 35'(trial)), trial % SETS, (trial / PORTS) % BANKS, trial % SECTORS);
+      if (trial % 8 == 5)
+        env.set_error(gid, address);
+      if (trial % 8 == 6)
+        env.set_permission(gid, address, 0, 1);
+      latency = 2 + (trial * 7) % 19;
+      env.set_l2(latency, latency, 100, 100);
+      miss = env.load(trial % PORTS, gid, address);
+      wait_done(miss, "a timed fill");
+      edges = env.fill_cycles.exists(miss.key()) ? $sformatf("%0d", miss.response_cycle - env.fill_cycles[miss.key()]) : "no fill";
+      $display("[%0d] fill timing: %s, status %0d, L2 latency %0d, answered %s edges after its fill",
+               env.cycle, miss.describe(), miss.status, latency, edges);
+      check(miss.read_seen && env.fill_cycles.exists(miss.key()) &&
+            miss.response_cycle - env.fill_cycles[miss.key()] == FILL_RESPONSE_EDGES,
+            $sformatf("a miss answered off its fill's edge: %s, answered %s edges after its fill, expected %0d",
+                      miss.describe(), edges, FILL_RESPONSE_EDGES));
+      tick(trial % 3 == 0 ? 60 : 12 + trial);
+    end
+    env.set_l2(8, 40, 100, 100);
+    drain("timed fills");
+  endtask
+
   // Stores run
 
   task automatic run_stores();
@@ -857,6 +893,7 @@
       end
     drain("twenty IDs", 8000);
     recycle_behind_stalled_bank();
+    new_id_turns();
   endtask
 
   function automatic bit [48:0] home_line(int serial, int bank);
@@ -953,6 +990,185 @@
     end
   endtask
 
+  // Turn of a new global ID
+  //
+  // All 16 numbers are mapped, and three ports present loads with new global IDs back to back,
+  // so that every take-up recycles a number. A new ID X then waits at the fourth port's head, and
+  // at most three take-ups of the other ports' IDs may come before its own. A take-up is seen at
+  // the pins as the L2 read of the load that waited for it, since a new ID holds no line. Take-ups
+  // are a recycle apart, far longer than the path from a take-up to its read, so the reads come in
+  // the order of the take-ups. X first comes in the cycle in which the other ports' loads start,
+  // and then once during each recycle that follows a take-up of another port. The third of these
+  // makes X wait behind all three other ports.
+
+  localparam int TURN_OTHERS = 3;
+  localparam int TURN_LIMIT  = 1000;
+
+  l1d_request turn_loads[$];
+  int         turn_serial = 0;
+
+  function automatic l1d_request new_id_load(int port);
+    l1d_request request;
+    request = env.load(port, 16'hD000 + 16'(turn_serial),
+                       make_vaddr(spread(35'h2000 + 35'(turn_serial)), turn_serial % SETS, turn_serial % BANKS,
+                                  turn_serial % SECTORS));
+    turn_serial++;
+    turn_loads.push_back(request);
+    return request;
+  endfunction
+
+  // Keep two loads with new IDs queued at every port but the waiting one
+  function automatic void feed_new_ids(int waiting);
+    for (int port = 0; port < PORTS; port++)
+      while (port != waiting && env.queue[port].size() < 2)
+        void'(new_id_load(port));
+  endfunction
+
+  // Take-ups of one port, or of every port but one when the port is negative, by their L2 reads
+  // after the first edge and before the end edge
+  function automatic int take_ups(int port, int skip, longint first_edge, longint end_edge);
+    int count;
+    count = 0;
+    foreach (turn_loads[index])
+      if ((port < 0 ? turn_loads[index].port != skip : turn_loads[index].port == port) && turn_loads[index].read_seen &&
+          turn_loads[index].read_cycle > first_edge && turn_loads[index].read_cycle < end_edge)
+        count++;
+    return count;
+  endfunction
+
+  // Take-ups of other ports' IDs between a load's arrival at its port head and its own take-up.
+  // A load reaches the head at its transfer, or at the take-up of the load before it on its port.
+  function automatic int behind(l1d_request load);
+    longint head;
+    head = load.accept_cycle;
+    foreach (turn_loads[index])
+      if (turn_loads[index].port == load.port && turn_loads[index].read_seen &&
+          turn_loads[index].read_cycle > head && turn_loads[index].read_cycle < load.read_cycle)
+        head = turn_loads[index].read_cycle;
+    return take_ups(-1, load.port, head, load.read_cycle);
+  endfunction
+
+  task automatic new_id_turn(int waiting, int after_port, inout int longest);
+    l1d_request x;
+    string what;
+    longint start;
+    int others;
+    what = after_port < 0 ? $sformatf("new ID at port %0d as the other ports start", waiting) :
+                            $sformatf("new ID at port %0d after a take-up of port %0d", waiting, after_port);
+
+    // Wait for the take-up of the port named, which the check of the phase's take-ups reports if
+    // it never comes
+    start = env.cycle;
+    while (after_port >= 0 && take_ups(after_port, -1, start, env.cycle + 1) == 0) begin
+      tick();
+      feed_new_ids(waiting);
+      if (env.cycle - start > TURN_LIMIT) begin
+        $display("[%0d] %s: no take-up of port %0d in %0d cycles, not played", env.cycle, what, after_port, TURN_LIMIT);
+        return;
+      end
+    end
+
+    x = new_id_load(waiting);
+    feed_new_ids(waiting);
+    start = env.cycle;
+    while (!x.accepted) begin
+      tick();
+      feed_new_ids(waiting);
+      if (env.cycle - start > 60)
+        env.abort($sformatf("%s: %s was not accepted", what, x.describe()));
+    end
+
+    // Count the other ports' take-ups until X's own
+    others = 0;
+    while (!x.read_seen && others <= TURN_OTHERS && env.cycle - x.accept_cycle <= TURN_LIMIT) begin
+      tick();
+      feed_new_ids(waiting);
+      others = take_ups(-1, waiting, x.accept_cycle, env.cycle + 1);
+    end
+    if (!x.read_seen) begin
+      env.board.fail($sformatf("%s: a new global ID that waits past its turn: %s, %0d take-ups of other ports' new IDs and none of its own in %0d cycles, expected at most %0d",
+                               what, x.describe(), others, env.cycle - x.accept_cycle, TURN_OTHERS));
+      // Let the other ports run dry, so that X is taken up in the end
+      wait_done(x, what, 2000);
+      return;
+    end
+    others = take_ups(-1, waiting, x.accept_cycle, x.read_cycle);
+    start = env.cycle;
+    while (!x.done) begin
+      tick();
+      feed_new_ids(waiting);
+      if (env.cycle - start > 100)
+        env.abort($sformatf("%s: %s has no response 100 cycles after its L2 read", what, x.describe()));
+    end
+    $display("[%0d] %s: taken up behind %0d take-ups of other ports' new IDs, L2 read after %0d cycles, answered after %0d",
+             env.cycle, what, others, x.read_cycle - x.accept_cycle, x.response_cycle - x.accept_cycle);
+    check(others <= TURN_OTHERS,
+          $sformatf("%s: a new global ID that waits past its turn: %s, taken up behind %0d take-ups of other ports' new IDs, expected at most %0d",
+                    what, x.describe(), others, TURN_OTHERS));
+    if (x.response_cycle - x.accept_cycle > longest)
+      longest = int'(x.response_cycle - x.accept_cycle);
+  endtask
+
+  // Each port waits in turn, with the L2 answering every read two cycles after it accepts it
+  task automatic new_id_turns();
+    int longest;
+    longint reads[$];
+    longint shortest_gap;
+    longint longest_gap;
+    longest = 0;
+    for (int waiting = 0; waiting < PORTS; waiting++) begin
+      reset_cache(16);
+      tick(12);
+      env.set_l2(2, 2, 100, 100);
+      turn_loads.delete();
+
+      phase($sformatf("map 16 IDs, then new IDs back to back on every port but port %0d", waiting));
+      for (int index = 0; index < CONTEXTS; index++)
+        void'(env.load(index % PORTS, 16'hCF00 + 16'(waiting * CONTEXTS + index),
+                       make_vaddr(spread(35'h1F00 + 35'(waiting * CONTEXTS + index)), index % SETS, index % BANKS, 0)));
+      drain("map 16 IDs");
+      new_id_turn(waiting, -1, longest);
+      for (int step = 1; step < PORTS; step++)
+        new_id_turn(waiting, (waiting + step) % PORTS, longest);
+      drain("new IDs", 3000);
+
+      // Recycle time, from the gaps between take-ups
+      reads.delete();
+      foreach (turn_loads[index])
+        if (turn_loads[index].read_seen)
+          reads.push_back(turn_loads[index].read_cycle);
+      reads.sort();
+      shortest_gap = 0;
+      longest_gap = 0;
+      for (int index = 1; index < reads.size(); index++) begin
+        if (index == 1 || reads[index] - reads[index - 1] < shortest_gap)
+          shortest_gap = reads[index] - reads[index - 1];
+        if (reads[index] - reads[index - 1] > longest_gap)
+          longest_gap = reads[index] - reads[index - 1];
+      end
+      $display("[%0d] port %0d waiting: %0d take-ups of new IDs, %0d to %0d cycles apart",
+               env.cycle, waiting, reads.size(), shortest_gap, longest_gap);
+
+      // Every other port's new IDs, each behind at most three take-ups of the other ports'
+      for (int port = 0; port < PORTS; port++) begin
+        l1d_request worst;
+        worst = null;
+        foreach (turn_loads[index])
+          if (port != waiting && turn_loads[index].port == port && turn_loads[index].read_seen)
+            if (worst == null || behind(turn_loads[index]) > behind(worst))
+              worst = turn_loads[index];
+        if (worst != null) begin
+          $display("[%0d] port %0d waiting: port %0d's new IDs taken up behind at most %0d take-ups of other ports'",
+                   env.cycle, waiting, port, behind(worst));
+          check(behind(worst) <= TURN_OTHERS,
+                $sformatf("port %0d waiting: a new global ID that waits past its turn: %s, taken up behind %0d take-ups of other ports' new IDs, expected at most %0d",
+                          waiting, worst.describe(), behind(worst), TURN_OTHERS));
+        end
+      end
+    end
+    $display("FIGURE new_id_wait_cycles %0d", longest);
+  endtask
+
   // Control run
 
   task automatic load_lines(bit [15:0] gid, bit [34:0] tag, int sets, output l1d_request loads[$]);

// Testbench runs
module l1d_tb_runs
  import l1d_tb_pkg::*;
  import l1d_tb_scoreboard_pkg::*;
  import l1d_tb_env_pkg::*;
(
  input  logic             clk,
  input  logic             scan_clk,
  input  logic [PORTS-1:0] req_ready,
  input  logic             l2_fill_ready,
  output logic             rst_n,
  output logic             test_mode,
  output logic             clk_stop
);

  localparam bit [15:0] PROBE_GID = 16'hBEE5;
  localparam bit [34:0] PROBE_TAG = 35'h5_3C9E_77E1;

  string test_name = "workload";
  longint seed = 1;

  // Named requests of a case file
  l1d_request labels[string];
  l1d_request last_request = null;
  int         marked_reads = 0;
  int         marked_stores = 0;
  string      case_file = "";
  int         case_line = 0;

  // Reset changes at a falling edge and reaches rst_n at the next rising edge
  bit reset_hold = 0;

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    clk_stop = 1'b0;
  end

  always @(posedge clk)
    rst_n <= reset_hold;

  // Common steps

  task automatic tick(int count = 1);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic phase(string name);
    $display("[%0d] phase %s", env.cycle, name);
  endtask

  task automatic drain(string what, int limit = 6000);
    longint start;
    start = env.cycle;
    while (env.queued() > 0 || env.board.open_count() > 0) begin
      @(posedge clk);
      if (env.cycle - start > limit)
        env.abort($sformatf("%s: %0d requests open and %0d queued after %0d cycles",
                            what, env.board.open_count(), env.queued(), limit));
    end
    tick(2);
  endtask

  task automatic assert_reset();
    @(negedge clk);
    reset_hold = 0;
    env.clear_queues();
    @(posedge clk);
    @(posedge clk);
    $display("[%0d] reset asserted", env.cycle);
  endtask

  task automatic release_reset();
    @(negedge clk);
    reset_hold = 1;
    env.judge = 1;
    @(posedge clk);
    $display("[%0d] reset released", env.cycle);
  endtask

  task automatic reset_cache(int length);
    assert_reset();
    tick(length);
    release_reset();
  endtask

  function automatic bit [255:0] seeded_data(bit [63:0] value);
    bit [255:0] data;
    for (int word = 0; word < 4; word++)
      data[64*word +: 64] = mix64(value + word);
    return data;
  endfunction

  // Tags spread over all 35 bits, so that every parity group sees ones
  function automatic bit [34:0] spread(bit [34:0] name);
    bit [63:0] mixed;
    mixed = mix64({29'b0, name});
    return mixed[34:0];
  endfunction

  function automatic bit [48:0] with_sector(bit [48:0] vaddr, int sector);
    bit [48:0] result;
    result = vaddr;
    result[6:5] = 2'(sector);
    return result;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      env.board.fail(message);
  endfunction

  function automatic int count_missed(l1d_request loads[$]);
    int count;
    count = 0;
    foreach (loads[index])
      count += loads[index].read_seen;
    return count;
  endfunction

  // Load every sector of sets [0, sets) of one tag in all banks. A bank has four
  // allocation registers, and a fifth tag miss while they are busy reads without
  // install, so the lines go in waves of four a bank.
  task automatic warm(bit [15:0] gid, bit [34:0] tag, int sets, string what);
    for (int first = 0; first < sets; first += 4) begin
      for (int set = first; set < first + 4 && set < sets; set++)
        for (int bank = 0; bank < BANKS; bank++)
          for (int sector = 0; sector < SECTORS; sector++)
            void'(env.load((set + bank + sector) % PORTS, gid, make_vaddr(tag, set, bank, sector)));
      drain(what);
    end
  endtask

  // Uncontended hits, one port at a time, after the cache has settled
  task automatic latency_probe();
    bit [48:0] address[PORTS];
    phase("latency probe");
    drain("before the latency probe");
    for (int port = 0; port < PORTS; port++) begin
      address[port] = make_vaddr(PROBE_TAG, 31 - port, port, port);
      void'(env.load(port, PROBE_GID, address[port]));
    end
    drain("latency probe misses");
    tick(150);
    for (int port = 0; port < PORTS; port++) begin
      void'(env.load(port, PROBE_GID, address[port]));
      tick(24);
    end
    drain("latency probe hits");
  endtask

  task automatic finish_run();
    latency_probe();
    tick(40);
    $display("[%0d] summary: %0d loads, %0d stores, %0d controls, %0d refused; %0d L2 reads, %0d L2 stores, %0d fills, %0d stray fills",
             env.cycle, env.board.loads_checked, env.board.stores_checked, env.board.controls_checked,
             env.board.refused_checked, env.board.l2_reads, env.board.l2_stores, env.fills_delivered, env.strays_sent);
    $display("[%0d] summary: responses by status ok %0d, L2 error %0d, fault %0d, refused %0d; %0d uncontended hits timed",
             env.cycle, env.board.status_count[0], env.board.status_count[1], env.board.status_count[2],
             env.board.status_count[3], env.uncontended_hits);
    if (env.uncontended_hits == 0)
      env.board.fail("no uncontended load hit was measured");
    $display("FIGURE hit_latency_cycles %0d", env.hit_latency_max);
    if (env.board.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, env.board.errors);
      $fatal(1, "%0d errors", env.board.errors);
    end
  endtask

  // Offered rate over a window that starts once the first response is seen
  task automatic measure_rate(int settle, int window, output int rate);
    int base;
    int first;
    base = env.board.responses;
    while (env.board.responses == base)
      tick();
    tick(settle);
    first = env.board.responses;
    tick(window);
    rate = (env.board.responses - first) * 1000 / window;
  endtask

  // Workload run

  function automatic bit [34:0] work_tag(int set, int bank);
    return spread(35'h0_4A00 + 35'(set * 7) + 35'(bank * 3));
  endfunction

  task automatic run_workload();
    bit [15:0] gid;
    int reads_before;
    int rate;
    gid = 16'h5A17;
    env.cycle_limit = 9000;
    env.junk_fields = 0;
    env.set_l2(10, 40, 100, 100);

    phase("warm 128 lines, one a set");
    for (int first = 0; first < SETS; first += 4) begin
      for (int set = first; set < first + 4; set++)
        for (int bank = 0; bank < BANKS; bank++)
          for (int sector = 0; sector < SECTORS; sector++)
            void'(env.load((set + bank + sector) % PORTS, gid, make_vaddr(work_tag(set, bank), set, bank, sector)));
      drain("warm");
    end

    phase("every warm sector hits");
    reads_before = env.board.l2_reads;
    for (int set = 0; set < SETS; set++)
      for (int bank = 0; bank < BANKS; bank++)
        for (int sector = 0; sector < SECTORS; sector++)
          void'(env.load((set + sector) % PORTS, gid, make_vaddr(work_tag(set, bank), set, bank, sector)));
    drain("warm check");
    check(env.board.l2_reads == reads_before,
          $sformatf("warm check: %0d L2 reads, expected none", env.board.l2_reads - reads_before));
    tick(120);

    phase("peak: four ports of conflict-free hits, banks rotating");
    reads_before = env.board.l2_reads;
    for (int step = 0; step < 2400; step++)
      for (int port = 0; port < PORTS; port++) begin
        int bank;
        int set;
        bank = (port + step) % BANKS;
        set = env.rng.below(SETS);
        void'(env.load(port, gid, make_vaddr(work_tag(set, bank), set, bank, env.rng.below(SECTORS))));
      end
    measure_rate(100, 2000, rate);
    drain("peak");
    $display("[%0d] peak: %0d sectors a thousand cycles over 2000 cycles", env.cycle, rate);
    check(env.board.l2_reads == reads_before,
          $sformatf("peak: %0d L2 reads, expected none", env.board.l2_reads - reads_before));
    $display("FIGURE peak_sectors_per_kcycle %0d", rate);
    check(rate >= 3988, $sformatf("peak rate %0d sectors a thousand cycles, expected at least 3988", rate));
    env.junk_fields = 1;
  endtask

  // Conflicts run

  task automatic run_conflicts();
    bit [15:0] gid;
    bit [34:0] tag;
    l1d_request first;
    l1d_request second;
    l1d_request other;
    longint start;
    int rate;
    gid = 16'hC0F1;
    tag = spread(35'h1_2C00);
    env.cycle_limit = 14000;
    env.set_l2(8, 30, 100, 100);

    phase("warm 64 lines");
    warm(gid, tag, 16, "warm");
    tick(120);

    phase("four ports on bank 0");
    start = env.cycle;
    for (int step = 0; step < 150; step++)
      for (int port = 0; port < PORTS; port++)
        void'(env.load(port, gid, make_vaddr(tag, env.rng.below(16), 0, env.rng.below(SECTORS))));
    drain("one bank");
    rate = int'(600 * 1000 / (env.cycle - start));
    $display("[%0d] one bank: %0d loads a thousand cycles", env.cycle, rate);
    // One bank issues one request a cycle, and four saturated ports keep its queues full
    check(rate >= 900, $sformatf("one bank served %0d loads a thousand cycles, expected at least 900", rate));

    phase("a port's later request overtakes its conflicting ones");
    for (int trial = 0; trial < 4; trial++) begin
      for (int port = 1; port < PORTS; port++)
        for (int step = 0; step < 60; step++)
          void'(env.load(port, gid, make_vaddr(tag, env.rng.below(16), trial, env.rng.below(SECTORS))));
      tick(20);
      first = env.load(0, gid, make_vaddr(tag, 1, trial, 0));
      second = env.load(0, gid, make_vaddr(tag, 2, trial, 1));
      other = env.load(0, gid, make_vaddr(tag, 3, (trial + 1) % BANKS, 2));
      drain("overtaking");
      // Two waiting loads of one port may each take the port's grant once
      check(other.latency() <= HIT_LATENCY + 2,
            $sformatf("load to bank %0d behind two loads to busy bank %0d took %0d cycles, expected at most %0d",
                      (trial + 1) % BANKS, trial, other.latency(), HIT_LATENCY + 2));
    end

    phase("four saturated ports, random banks");
    for (int step = 0; step < 1400; step++)
      for (int port = 0; port < PORTS; port++)
        void'(env.load(port, gid, make_vaddr(tag, env.rng.below(16), env.rng.below(BANKS), env.rng.below(SECTORS))));
    measure_rate(150, 1000, rate);
    drain("random banks");
    $display("FIGURE sustained_loads_per_kcycle %0d", rate);
    // A port that stalled behind a conflicting head would give about 2,620, the
    // head-of-line blocking limit of a 4 by 4 switch. Queues per port and bank must do better.
    check(rate >= 3000, $sformatf("sustained rate %0d loads a thousand cycles, expected at least 3000", rate));

    phase("loads and partial stores on one bank at a time, L2 back-pressure");
    env.set_l2(8, 40, 50, 80);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int step = 0; step < 60; step++)
        for (int port = 0; port < PORTS; port++) begin
          bit [48:0] address;
          if (env.rng.chance(40)) begin
            address = make_vaddr(tag, env.rng.below(16), bank, port);
            void'(env.store(port, gid, address, env.rng.wide(), env.rng.store_mask()));
          end else begin
            address = make_vaddr(tag, env.rng.below(16), bank, env.rng.below(SECTORS));
            void'(env.load(port, gid, address));
          end
        end
      drain("one-bank mix");
    end

    phase("misses on one bank with the L2 mostly stalled");
    env.set_l2(8, 40, 25, 80);
    for (int step = 0; step < 50; step++)
      for (int port = 0; port < PORTS; port++)
        void'(env.load(port, gid, make_vaddr(spread(35'h1_3000 + 35'(step)), env.rng.below(SETS), 1, env.rng.below(SECTORS))));
    drain("stalled misses");
    env.set_l2(8, 40, 100, 100);
  endtask

  // Misses run

  task automatic run_misses();
    bit [15:0] gids[2];
    bit [48:0] address;
    int strays_before;
    gids[0] = 16'h3001;
    gids[1] = 16'h3002;
    env.cycle_limit = 16000;
    env.set_l2(5, 150, 60, 70);

    phase("random misses, evictions and secondary misses");
    for (int step = 0; step < 400; step++) begin
      if (step % 40 == 20) begin
        address = make_vaddr(spread(35'h2_1000 + 35'(step)), env.rng.below(SETS), env.rng.below(BANKS), env.rng.below(SECTORS));
        for (int port = 0; port < PORTS; port++)
          void'(env.load(port, gids[step % 2], address));
        continue;
      end
      for (int port = 0; port < PORTS; port++) begin
        bit [15:0] gid;
        gid = gids[env.rng.below(2)];
        if (env.rng.chance(15)) begin
          address = make_vaddr(spread(35'h2_0000 + 35'(env.rng.below(12))), env.rng.below(4), env.rng.below(BANKS), port);
          void'(env.store(port, gid, address, env.rng.wide(), env.rng.store_mask(), env.rng.below(3)));
        end else begin
          address = make_vaddr(spread(35'h2_0000 + 35'(env.rng.below(12))), env.rng.below(4), env.rng.below(BANKS), env.rng.below(SECTORS));
          void'(env.load(port, gid, address, env.rng.chance(30) ? env.rng.below(4) : 0));
        end
      end
    end

    // Stray fills for IDs that are not outstanding, while the traffic runs
    while (env.queued() > 0) begin
      tick(200);
      env.strays_wanted++;
    end
    drain("misses");
    check(env.strays_sent >= 4, $sformatf("only %0d stray fills went out during traffic", env.strays_sent));

    phase("stray fills with any ID while idle");
    strays_before = env.strays_sent;
    env.strays_wanted = 3;
    env.stray_any_id = 1;
    tick(60);
    env.stray_any_id = 0;
    check(env.strays_sent - strays_before == 3, "stray fills while idle were not all accepted");

    // The entry still waits in that cycle, and the fill buffer row must keep the first data
    phase("second fill for an ID in the cycle after its first");
    env.set_l2(5, 40, 100, 100);
    env.echoes_wanted = 40;
    for (int step = 0; step < 20; step++)
      for (int port = 0; port < PORTS; port++)
        void'(env.load(port, gids[step % 2], make_vaddr(spread(35'h2_6000 + 35'(step)), env.rng.below(SETS), port, env.rng.below(SECTORS))));
    drain("second fills");
    check(env.echoes_sent == 40, $sformatf("%0d second fills went out, expected 40", env.echoes_sent));
    env.echoes_wanted = 0;

    phase("every miss-table entry in use, fills held");
    env.set_l2(5, 40, 100, 100);
    env.hold_fills = 1;
    for (int step = 0; step < 20; step++)
      for (int port = 0; port < PORTS; port++)
        void'(env.load(port, gids[step % 2], make_vaddr(spread(35'h2_4000 + 35'(step)), env.rng.below(SETS), port, env.rng.below(SECTORS))));
    tick(300);
    $display("[%0d] %0d L2 reads open with fills held", env.cycle, env.reads_open);
    check(env.reads_open == FILL_IDS, $sformatf("%0d L2 reads open with fills held, expected %0d", env.reads_open, FILL_IDS));
    env.hold_fills = 0;
    drain("miss table full");

    // Four misses to one set that are all pending take the four ways, so every
    // way of every bank then holds a line that must hit
    phase("four lines a set in every way");
    env.set_l2(20, 40, 100, 100);
    for (int set = 8; set < 16; set++) begin
      l1d_request reloads[$];
      for (int port = 0; port < PORTS; port++)
        for (int bank = 0; bank < BANKS; bank++)
          void'(env.load(port, gids[set % 2], make_vaddr(spread(35'h2_8000 + 35'(set * 4 + port)), set, bank, bank)));
      drain("four lines a set");
      for (int port = 0; port < PORTS; port++)
        for (int bank = 0; bank < BANKS; bank++)
          reloads.push_back(env.load((port + 1) % PORTS, gids[set % 2], make_vaddr(spread(35'h2_8000 + 35'(set * 4 + port)), set, bank, bank)));
      drain("four lines a set again");
      check(count_missed(reloads) == 0, $sformatf("set %0d: %0d of 16 lines in four ways missed on reload", set, count_missed(reloads)));
    end

    phase("reload after the stray fills");
    env.set_l2(5, 40, 80, 80);
    for (int step = 0; step < 60; step++)
      for (int port = 0; port < PORTS; port++)
        void'(env.load(port, gids[env.rng.below(2)],
                       make_vaddr(spread(35'h2_0000 + 35'(env.rng.below(12))), env.rng.below(4), env.rng.below(BANKS), env.rng.below(SECTORS))));
    drain("reload");
    l2_request_rate(gids[0]);
  endtask

  // Misses wait in full event FIFOs while the L2 is held, and then keep the L2
  // request port busy in every cycle of both windows
  task automatic l2_request_rate(bit [15:0] gid);
    longint cycles;
    longint ready;
    longint accepted;
    int rate;
    phase("L2 request port at full rate");
    env.set_l2(4, 8, 100, 100);
    env.hold_requests = 1;
    tick(4);
    for (int step = 0; step < 180; step++)
      for (int port = 0; port < PORTS; port++)
        void'(env.load(port, gid, make_vaddr(spread(35'h2_C000 + 35'(step * PORTS + port)), env.rng.below(SETS),
                                             (port + step) % BANKS, env.rng.below(SECTORS))));
    tick(60);
    env.hold_requests = 0;
    tick(10);
    cycles = env.request_cycles;
    accepted = env.requests_accepted;
    tick(400);
    cycles = env.request_cycles - cycles;
    accepted = env.requests_accepted - accepted;
    rate = int'(accepted * 1000 / cycles);
    $display("[%0d] full rate: %0d L2 requests in %0d cycles with the L2 always ready", env.cycle, accepted, cycles);
    $display("FIGURE l2_requests_per_kcycle %0d", rate);
    check(accepted == cycles,
          $sformatf("%0d L2 requests in %0d cycles with the L2 always ready, expected one a cycle", accepted, cycles));

    phase("L2 request port under random back-pressure");
    env.set_l2(4, 8, 50, 100);
    tick(10);
    ready = env.request_ready_cycles;
    accepted = env.requests_accepted;
    tick(300);
    ready = env.request_ready_cycles - ready;
    accepted = env.requests_accepted - accepted;
    $display("[%0d] back-pressure: %0d L2 requests in %0d cycles with the L2 ready", env.cycle, accepted, ready);
    check(accepted == ready,
          $sformatf("%0d L2 requests in %0d cycles with the L2 ready, expected one in each", accepted, ready));
    check(env.queued() > 0, "the misses ran out before the end of the back-pressure window");
    env.set_l2(8, 40, 100, 100);
    drain("L2 request rate");
  endtask

  // Stores run

  task automatic run_stores();
    bit [15:0] gid;
    bit [34:0] tag;
    l1d_request held[PORTS];
    int responses_before;
    gid = 16'h5701;
    tag = 35'h3_1000;
    env.cycle_limit = 14000;
    env.set_l2(10, 60, 80, 90);

    phase("warm 32 lines");
    warm(gid, spread(tag), 4, "warm");
    warm(gid, spread(tag + 1), 4, "warm");

    phase("same-port order on hits and misses");
    for (int step = 0; step < 120; step++)
      for (int port = 0; port < PORTS; port++) begin
        bit [48:0] address;
        // Own sector of eight lines, half of them not held by the cache
        address = make_vaddr(spread(tag + 35'(env.rng.below(4))), env.rng.below(2), env.rng.below(BANKS), port);
        case (env.rng.below(10))
          0, 1, 2, 3:
            void'(env.store(port, gid, address, env.rng.wide(), env.rng.store_mask(), env.rng.chance(20) ? 1 : 0));
          4, 5, 6, 7, 8:
            void'(env.load(port, gid, address, env.rng.chance(20) ? 1 : 0));
          default: begin
            address[6:5] = 2'((port + 1 + env.rng.below(3)) % SECTORS);
            void'(env.load(port, gid, address));
          end
        endcase
      end
    drain("order");

    // Four misses a bank at a time, so that each finds a free allocation register
    phase("stores to pending sectors");
    for (int gap = 0; gap < 8; gap++) begin
      for (int port = 0; port < PORTS; port++) begin
        bit [48:0] address;
        address = make_vaddr(spread(35'h3_2000 + 35'(gap)), port * 8 + gap, port, port);
        env.set_slow(gid, address, 60 + 10 * gap);
        void'(env.load(port, gid, address));
        void'(env.store(port, gid, address, env.rng.wide(), gap % 2 == 0 ? 32'hFFFF_FFFF : env.rng.store_mask(), gap));
        void'(env.load(port, gid, address));
      end
      if (gap % 4 == 3)
        drain("pending sectors");
    end
    tick(100);
    for (int gap = 0; gap < 8; gap++)
      for (int port = 0; port < PORTS; port++)
        void'(env.load(port, gid, make_vaddr(spread(35'h3_2000 + 35'(gap)), port * 8 + gap, port, port)));
    drain("pending sectors after their fills");

    phase("acknowledgement waits for the L2: stores to two banks, L2 stalled");
    env.hold_requests = 1;
    tick(4);
    responses_before = env.board.responses;
    for (int port = 0; port < PORTS; port++)
      held[port] = env.store(port, gid, make_vaddr(spread(tag), 2, port % 2, port), env.rng.wide(), port < 2 ? 32'hFFFF_FFFF : 32'h00F0_0F00);
    tick(150);
    for (int port = 0; port < PORTS; port++)
      check(held[port].accepted && !held[port].done,
            $sformatf("%s: answered while the L2 took no request", held[port].describe()));
    check(env.board.responses == responses_before, "responses arrived while the L2 took no request");
    env.hold_requests = 0;
    drain("held stores");
    for (int port = 0; port < PORTS; port++)
      check(held[port].status == STATUS_OK, $sformatf("%s: status %0d", held[port].describe(), held[port].status));

    phase("every store-data slot in use, L2 stalled");
    env.hold_requests = 1;
    tick(4);
    responses_before = env.board.responses;
    for (int round = 0; round < 4; round++)
      for (int port = 0; port < PORTS; port++)
        void'(env.store(port, gid, make_vaddr(spread(tag + 2 + 35'(round % 2)), round % 2, (port + round) % BANKS, port),
                        env.rng.wide(), round == 3 ? env.rng.store_mask() : 32'hFFFF_FFFF));
    tick(150);
    check(env.board.responses == responses_before, "stores were acknowledged while the L2 took no request");
    env.hold_requests = 0;
    drain("store-data slots");
    for (int round = 0; round < 2; round++)
      for (int port = 0; port < PORTS; port++)
        for (int bank = 0; bank < BANKS; bank++)
          void'(env.load(port, gid, make_vaddr(spread(tag + 2 + 35'(round)), round, bank, port)));
    drain("read back the stalled stores");

    phase("stores on held lines read back by every port");
    for (int step = 0; step < 80; step++)
      for (int port = 0; port < PORTS; port++) begin
        bit [48:0] address;
        address = make_vaddr(spread(tag + 35'(env.rng.below(2))), env.rng.below(4), env.rng.below(BANKS), port);
        void'(env.store(port, gid, address, env.rng.wide(), env.rng.store_mask()));
        address[6:5] = 2'(env.rng.below(SECTORS));
        void'(env.load(port, gid, address));
      end
    drain("read back");
  endtask

  // Recycle run

  function automatic bit [15:0] recycle_gid(int index);
    return 16'h7100 + 16'(index * 19);
  endfunction

  function automatic bit [48:0] recycle_line(int index);
    return make_vaddr(spread(35'h0600 + 35'(index)), index % SETS, index % BANKS, index % SECTORS);
  endfunction

  task automatic run_recycle();
    bit [48:0] shared;
    l1d_request slow;
    l1d_request newcomer;
    l1d_request returning;
    l1d_request touches[$];
    env.cycle_limit = 30000;
    env.set_l2(10, 40, 100, 100);
    shared = make_vaddr(spread(35'h07FF), 9, 2, 1);

    phase("map 16 global IDs");
    for (int index = 0; index < CONTEXTS; index++)
      void'(env.load(index % PORTS, recycle_gid(index), recycle_line(index)));
    drain("map");

    phase("recycle the least recently used ID while its fill is slow");
    env.set_slow(recycle_gid(0), shared, 400);
    slow = env.load(0, recycle_gid(0), shared);
    tick(20);
    for (int index = 1; index < CONTEXTS; index++)
      touches.push_back(env.load(index % PORTS, recycle_gid(index), recycle_line(index)));
    foreach (touches[index])
      while (!touches[index].done)
        tick();
    tick(10);
    newcomer = env.load(1, recycle_gid(16), shared);
    drain("recycle", 2000);
    check(newcomer.response_cycle > slow.response_cycle,
          $sformatf("new ID answered at %0d, before the slow fill of the recycled ID at %0d",
                    newcomer.response_cycle, slow.response_cycle));
    check(newcomer.read_seen, "new ID hit a line of the recycled ID");

    phase("the recycled ID comes back");
    returning = env.load(2, recycle_gid(0), shared);
    drain("return");
    check(returning.read_seen, "returning ID hit a line that its old number held");

    for (int round = 0; round < 2; round++) begin
      bit [15:0] ids[CONTEXTS];
      bit [48:0] lines[CONTEXTS];
      int order[CONTEXTS];
      l1d_request reloads[$];
      l1d_request victim;
      phase($sformatf("the least recently used ID is the one recycled, round %0d", round));
      for (int index = 0; index < CONTEXTS; index++) begin
        ids[index] = 16'hA000 + 16'(round * 256 + index * 7);
        lines[index] = make_vaddr(spread(35'h0900 + 35'(round * 16 + index)), 20 + round * 4 + index / 4, index % BANKS, 0);
        order[index] = index;
        void'(env.load(index % PORTS, ids[index], lines[index]));
      end
      drain("map sixteen new IDs", 4000);
      tick(100);

      // Use the IDs in a shuffled order on one port, so that the order is certain
      for (int index = CONTEXTS - 1; index > 0; index--) begin
        int other;
        int saved;
        other = env.rng.below(index + 1);
        saved = order[index];
        order[index] = order[other];
        order[other] = saved;
      end
      foreach (order[index])
        void'(env.load(0, ids[order[index]], lines[order[index]]));
      drain("touch in order");
      void'(env.load(1, 16'hAFFF - 16'(round), make_vaddr(spread(35'h0950), 12, 1, 3)));
      drain("one more ID", 2000);
      tick(100);
      for (int index = 1; index < CONTEXTS; index++)
        reloads.push_back(env.load(index % PORTS, ids[order[index]], lines[order[index]]));
      drain("reload the others");
      check(count_missed(reloads) == 0,
            $sformatf("%0d lines of IDs that were not least recently used missed after a recycle", count_missed(reloads)));
      victim = env.load(2, ids[order[0]], lines[order[0]]);
      drain("reload the recycled ID");
      check(victim.read_seen, "the least recently used ID still hit after it was recycled");
    end

    phase("twenty IDs on shared addresses");
    env.set_l2(5, 60, 80, 80);
    for (int step = 0; step < 100; step++)
      for (int port = 0; port < PORTS; port++) begin
        bit [15:0] gid;
        bit [48:0] address;
        gid = recycle_gid(env.rng.below(20));
        address = make_vaddr(spread(35'h0700 + 35'(env.rng.below(3))), env.rng.below(2), env.rng.below(BANKS), port);
        if (env.rng.chance(25))
          void'(env.store(port, gid, address, env.rng.wide(), env.rng.store_mask()));
        else begin
          address[6:5] = 2'(env.rng.below(SECTORS));
          void'(env.load(port, gid, address, env.rng.below(3)));
        end
      end
    drain("twenty IDs", 8000);
    recycle_behind_stalled_bank();
  endtask

  function automatic bit [48:0] home_line(int serial, int bank);
    return make_vaddr(spread(35'h0E00 + 35'(serial)), 24 + serial % 8, bank, 1);
  endfunction

  function automatic bit [48:0] filler_line(int round, int line, int bank, int sector);
    return make_vaddr(spread(35'h1000 + 35'(round * 32 + line)), 1 + line % 16, bank, sector);
  endfunction

  function automatic bit [48:0] victim_line(int round, int bank);
    return make_vaddr(spread(35'h1800 + 35'(round)), 0, bank, 0);
  endfunction

  // A recycle starts while a load of the victim ID waits in one bank queue,
  // behind misses that a held L2 keeps out of a full event FIFO. Misses of two
  // other ports join the bank's queues after the drain has started, so that the
  // queue stays busy for long after the L2 is released. The drain before the
  // sweep must wait for the victim's load, whichever bank and port hold it.
  task automatic recycle_behind_stalled_bank();
    bit [15:0] ids[CONTEXTS];
    int serial[CONTEXTS];
    l1d_request victim;
    l1d_request newcomer;
    l1d_request again;
    reset_cache(16);
    tick(12);
    env.set_l2(10, 20, 100, 100);
    timed_control(COMMAND_SWEEP_INTERVAL, 16'h0, 4'd1, 16, "sweep interval 1");

    phase("map 16 IDs, each with a line in every bank");
    for (int index = 0; index < CONTEXTS; index++) begin
      ids[index] = 16'hC100 + 16'(index);
      serial[index] = index;
    end
    for (int first = 0; first < CONTEXTS; first += 4) begin
      for (int index = first; index < first + 4; index++)
        for (int bank = 0; bank < BANKS; bank++)
          void'(env.load(bank, ids[index], home_line(serial[index], bank)));
      drain("map");
    end

    for (int round = 0; round < BANKS * PORTS; round++) begin
      int bank;
      int port;
      int slot;
      bit [15:0] filler_gid;
      bit [15:0] new_gid;
      bank = round / PORTS;
      port = round % PORTS;
      slot = round % CONTEXTS;
      filler_gid = ids[(round + 1) % CONTEXTS];
      new_gid = 16'hC200 + 16'(round);
      phase($sformatf("recycle with a load of the victim waiting in bank %0d, port %0d", bank, port));

      // Stall the bank with the victim's load queued behind misses
      env.hold_requests = 1;
      tick(4);
      for (int line = 0; line < 12; line++)
        void'(env.load(port, filler_gid, filler_line(round, line, bank, 0)));
      victim = env.load(port, ids[slot], victim_line(round, bank));

      // Use every other ID after it, then bring a new one
      for (int index = 1; index < CONTEXTS; index++)
        void'(env.load((port + 1) % PORTS, ids[(slot + index) % CONTEXTS],
                       home_line(serial[(slot + index) % CONTEXTS], (bank + 1) % BANKS), index == 1 ? 20 : 0));
      newcomer = env.load((port + 1) % PORTS, new_gid, victim_line(round, bank));

      // Misses of two other ports reach the bank after the drain has started
      for (int other = 2; other < PORTS; other++)
        for (int line = 0; line < 8; line++)
          void'(env.load((port + other) % PORTS, filler_gid, filler_line(round, 12 + (other - 2) * 8 + line, bank, 1),
                         line == 0 ? 50 : 0));
      tick(80);
      check(victim.accepted && !victim.done, $sformatf("%s: not waiting in its bank queue", victim.describe()));
      check(!newcomer.done, $sformatf("%s: answered while the L2 was held", newcomer.describe()));
      env.set_l2(10, 20, 20, 100);
      env.hold_requests = 0;
      drain("recycle behind a stalled bank", 4000);
      env.set_l2(10, 20, 100, 100);
      check(newcomer.response_cycle > victim.response_cycle,
            $sformatf("%s answered before the queued load of the recycled ID, %s", newcomer.describe(), victim.describe()));
      check(newcomer.read_seen, $sformatf("%s hit the line of the recycled ID", newcomer.describe()));
      again = env.load((port + 1) % PORTS, new_gid, victim_line(round, bank));
      drain("the new ID again");
      check(!again.read_seen, $sformatf("%s missed after the new ID loaded its line", again.describe()));

      // The new ID takes the victim's place
      ids[slot] = new_gid;
      serial[slot] = CONTEXTS + round;
      for (int other = 0; other < BANKS; other++)
        void'(env.load(other, ids[slot], home_line(serial[slot], other)));
      drain("lines of the new ID");
    end
  endtask

  // Control run

  task automatic load_lines(bit [15:0] gid, bit [34:0] tag, int sets, output l1d_request loads[$]);
    loads.delete();
    for (int set = 0; set < sets; set++)
      for (int bank = 0; bank < BANKS; bank++)
        loads.push_back(env.load((set + bank) % PORTS, gid, make_vaddr(tag, set, bank, set % SECTORS)));
  endtask

  task automatic timed_control(bit [1:0] command, bit [15:0] gid, bit [3:0] value, int limit, string what);
    l1d_request packet;
    packet = env.control(0, command, gid, value);
    while (!packet.done)
      tick();
    $display("[%0d] %s acknowledged after %0d cycles", env.cycle, what, packet.latency());
    check(packet.status == STATUS_OK, $sformatf("%s: status %0d", what, packet.status));
    check(packet.latency() <= limit, $sformatf("%s: acknowledged after %0d cycles, expected at most %0d", what, packet.latency(), limit));
  endtask

  task automatic sweep_under_load(bit [15:0] busy_gid, bit [34:0] busy_tag, bit [15:0] swept_gid, int interval);
    // Ports 1 to 3 leave one bank idle each cycle, and forced steps do the rest
    for (int step = 0; step < 420; step++)
      for (int port = 1; port < PORTS; port++) begin
        int bank;
        bank = (port + step) % BANKS;
        void'(env.load(port, busy_gid, make_vaddr(busy_tag, env.rng.below(8), bank, env.rng.below(SECTORS))));
      end
    tick(40);
    timed_control(COMMAND_INVALIDATE_SPACE, swept_gid, 4'h0, 32 * interval + 40,
                  $sformatf("invalidate-one-space with sweep interval %0d under load", interval));
    drain("sweep under load");
  endtask

  task automatic run_control();
    bit [15:0] gid_a;
    bit [15:0] gid_b;
    bit [34:0] tag_a;
    bit [34:0] tag_b;
    l1d_request loads_a[$];
    l1d_request loads_b[$];
    l1d_request slow;
    l1d_request packet;
    l1d_request refused[$];
    int missed;
    gid_a = 16'hA11A;
    gid_b = 16'hB22B;
    tag_a = spread(35'h4_0A00);
    tag_b = spread(35'h4_0B00);
    env.cycle_limit = 16000;
    env.set_l2(8, 30, 100, 100);

    phase("warm two IDs");
    warm(gid_a, tag_a, 8, "warm A");
    warm(gid_b, tag_b, 8, "warm B");

    phase("invalidate-all");
    timed_control(COMMAND_INVALIDATE_ALL, 16'h0, 4'h0, 40, "invalidate-all");
    load_lines(gid_a, tag_a, 8, loads_a);
    load_lines(gid_b, tag_b, 8, loads_b);
    drain("after invalidate-all");
    check(count_missed(loads_a) == loads_a.size() && count_missed(loads_b) == loads_b.size(),
          $sformatf("after invalidate-all %0d of %0d loads missed", count_missed(loads_a) + count_missed(loads_b),
                    loads_a.size() + loads_b.size()));
    warm(gid_a, tag_a, 8, "warm A again");
    warm(gid_b, tag_b, 8, "warm B again");

    phase("refused packets: control on ports 1 to 3, reserved opcode and command");
    for (int port = 1; port < PORTS; port++) begin
      refused.push_back(env.control(port, COMMAND_INVALIDATE_ALL, gid_a, 4'h0));
      refused.push_back(env.control(port, COMMAND_INVALIDATE_SPACE, gid_b, 4'h1));
      refused.push_back(env.control(port, COMMAND_SWEEP_INTERVAL, gid_b, 4'h1));
    end
    for (int port = 0; port < PORTS; port++)
      refused.push_back(env.reserved(port));
    refused.push_back(env.control(0, COMMAND_RESERVED, gid_a, 4'h0));
    drain("refused");
    foreach (refused[index])
      check(refused[index].status == STATUS_REFUSED, $sformatf("%s: status %0d", refused[index].describe(), refused[index].status));
    load_lines(gid_a, tag_a, 8, loads_a);
    load_lines(gid_b, tag_b, 8, loads_b);
    drain("after refused packets");
    check(count_missed(loads_a) + count_missed(loads_b) == 0,
          $sformatf("%0d loads missed after refused packets, expected none", count_missed(loads_a) + count_missed(loads_b)));

    phase("invalidate-one-space with a miss in flight");
    env.set_slow(gid_a, make_vaddr(tag_a ^ 35'h1, 3, 1, 2), 300);
    slow = env.load(2, gid_a, make_vaddr(tag_a ^ 35'h1, 3, 1, 2));
    tick(12);
    packet = env.control(0, COMMAND_INVALIDATE_SPACE, gid_a, 4'h0);
    drain("invalidate A", 2000);
    check(packet.status == STATUS_OK, $sformatf("invalidate-one-space: status %0d", packet.status));
    check(packet.response_cycle > slow.response_cycle,
          $sformatf("invalidate-one-space acknowledged at %0d, before the miss in flight was answered at %0d",
                    packet.response_cycle, slow.response_cycle));
    load_lines(gid_a, tag_a, 8, loads_a);
    loads_a.push_back(env.load(3, gid_a, make_vaddr(tag_a ^ 35'h1, 3, 1, 2)));
    drain("A after its sweep");
    load_lines(gid_b, tag_b, 8, loads_b);
    drain("B after the sweep of A");
    check(count_missed(loads_a) == loads_a.size(),
          $sformatf("after invalidate-one-space %0d of %0d loads of the space missed", count_missed(loads_a), loads_a.size()));
    check(count_missed(loads_b) == 0,
          $sformatf("after invalidate-one-space %0d loads of another space missed, expected none", count_missed(loads_b)));

    phase("invalidate-one-space of an ID that is not mapped");
    timed_control(COMMAND_INVALIDATE_SPACE, 16'h0DD0, 4'h0, 16, "invalidate-one-space of an unmapped ID");

    phase("sweep interval 1");
    timed_control(COMMAND_SWEEP_INTERVAL, 16'h0, 4'd1, 16, "sweep interval 1");
    warm(gid_a, tag_a, 2, "map A again");
    sweep_under_load(gid_b, tag_b, gid_a, 1);

    phase("sweep interval 2");
    timed_control(COMMAND_SWEEP_INTERVAL, 16'h0, 4'd2, 16, "sweep interval 2");
    sweep_under_load(gid_b, tag_b, gid_a, 2);

    phase("sweep interval 0, which means 8");
    timed_control(COMMAND_SWEEP_INTERVAL, 16'h0, 4'd0, 16, "sweep interval 0");
    sweep_under_load(gid_b, tag_b, gid_a, 8);

    phase("sweep interval 12, which means 8");
    timed_control(COMMAND_SWEEP_INTERVAL, 16'h0, 4'd12, 16, "sweep interval 12");
    sweep_under_load(gid_b, tag_b, gid_a, 8);

    phase("the swept space misses afterwards");
    load_lines(gid_a, tag_a, 2, loads_a);
    drain("A after the sweeps");
    missed = count_missed(loads_a);
    check(missed == loads_a.size(), $sformatf("after the sweeps %0d of %0d loads of the space missed", missed, loads_a.size()));
  endtask

  // Errors run

  task automatic run_errors();
    bit [15:0] gid;
    bit [48:0] error_line;
    bit [48:0] no_read;
    bit [48:0] no_write;
    bit [48:0] no_access;
    l1d_request first;
    l1d_request again;
    l1d_request request;
    int stores_before;
    gid = 16'hE770;
    error_line = make_vaddr(spread(35'h5_0001), 4, 1, 0);
    no_read = make_vaddr(spread(35'h5_0002), 5, 2, 0);
    no_write = make_vaddr(spread(35'h5_0003), 6, 3, 0);
    no_access = make_vaddr(spread(35'h5_0004), 7, 0, 0);
    env.cycle_limit = 12000;
    env.set_l2(8, 40, 100, 100);
    env.set_error(gid, error_line);
    env.set_permission(gid, no_read, 1'b0, 1'b1);
    env.set_permission(gid, no_write, 1'b1, 1'b0);
    env.set_permission(gid, no_access, 1'b0, 1'b0);

    phase("L2 error: status, and the next load misses again");
    for (int sector = 0; sector < SECTORS; sector++) begin
      bit [48:0] address;
      address = error_line;
      address[6:5] = 2'(sector);
      first = env.load(sector, gid, address);
      drain("error");
      again = env.load((sector + 1) % PORTS, gid, address);
      drain("error again");
      check(first.status == STATUS_L2_ERROR && again.status == STATUS_L2_ERROR, "L2 error status missing");
      check(first.read_seen && again.read_seen, "a load of a line with an L2 error hit");
    end
    for (int port = 0; port < PORTS; port++)
      void'(env.load(port, gid, error_line));
    drain("error on all ports");

    phase("no read permission: the miss and the hit both fault");
    first = env.load(0, gid, no_read);
    drain("no read");
    again = env.load(1, gid, no_read);
    drain("no read again");
    check(first.status == STATUS_FAULT && first.read_seen, "load miss without read permission did not fault");
    check(again.status == STATUS_FAULT && !again.read_seen, "load hit without read permission did not fault as a hit");
    request = env.store(2, gid, with_sector(no_read, 2), env.rng.wide(), 32'h0FF0_F00F);
    request.expect_status = STATUS_OK;
    drain("store to a line without read permission");
    again = env.load(2, gid, no_read);
    drain("no read after a store");
    check(again.status == STATUS_FAULT && !again.read_seen, "load hit without read permission after a store");

    // Stores of port p go to sector p, the sector that port owns in every run
    phase("no write permission: sent when not held, denied when held");
    stores_before = env.board.l2_stores;
    request = env.store(3, gid, with_sector(no_write, 3), env.rng.wide(), 32'hFFFF_FFFF);
    request.expect_status = STATUS_OK;
    drain("store to a line not held");
    check(env.board.l2_stores == stores_before + 1, "store to a line not held did not reach the L2");
    void'(env.load(0, gid, with_sector(no_write, 3)));
    drain("hold the line");
    stores_before = env.board.l2_stores;
    request = env.store(3, gid, with_sector(no_write, 3), env.rng.wide(), 32'h0000_FFFF);
    request.expect_status = STATUS_FAULT;
    drain("store to a held line without write permission");
    check(env.board.l2_stores == stores_before, "denied store reached the L2");
    again = env.load(3, gid, with_sector(no_write, 3));
    drain("reload after the denied store");
    check(!again.read_seen, "line without write permission was not held");

    phase("no permission at all");
    first = env.load(1, gid, with_sector(no_access, 1));
    drain("no access");
    request = env.store(1, gid, with_sector(no_access, 1), env.rng.wide(), 32'hFFFF_FFFF);
    request.expect_status = STATUS_FAULT;
    again = env.load(2, gid, with_sector(no_access, 1));
    drain("no access again");
    check(first.status == STATUS_FAULT && again.status == STATUS_FAULT && !again.read_seen, "loads without permission");

    phase("mixed traffic over the faulting lines");
    env.set_l2(5, 60, 70, 80);
    for (int step = 0; step < 100; step++)
      for (int port = 0; port < PORTS; port++) begin
        bit [48:0] address;
        case (env.rng.below(4))
          0: address = error_line;
          1: address = no_read;
          2: address = no_write;
          default: address = no_access;
        endcase
        if (env.rng.chance(30)) begin
          address[6:5] = 2'(port);
          void'(env.store(port, gid, address, env.rng.wide(), env.rng.store_mask()));
        end else begin
          address[6:5] = 2'(env.rng.below(SECTORS));
          void'(env.load(port, gid, address));
        end
      end
    drain("mixed faults");
  endtask

  // Reset run

  task automatic random_traffic(bit [15:0] gid, int steps, int store_percent);
    for (int step = 0; step < steps; step++)
      for (int port = 0; port < PORTS; port++) begin
        bit [48:0] address;
        address = make_vaddr(spread(35'h6_0000 + 35'(env.rng.below(6))), env.rng.below(4), env.rng.below(BANKS), port);
        if (env.rng.chance(store_percent))
          void'(env.store(port, gid, address, env.rng.wide(), env.rng.store_mask(), env.rng.below(2)));
        else begin
          address[6:5] = 2'(env.rng.below(SECTORS));
          void'(env.load(port, gid, address, env.rng.below(3)));
        end
      end
  endtask

  task automatic run_reset();
    bit [15:0] gid;
    l1d_request first[PORTS];
    env.cycle_limit = 14000;
    gid = 16'h4E57;

    for (int round = 0; round < 3; round++) begin
      phase($sformatf("traffic before reset %0d", round));
      env.set_l2(10, 120, 70, 70);
      random_traffic(gid, 300, 25);
      tick(env.rng.between(150, 400));
      for (int step = 0; step < 300 && env.reads_open == 0; step++)
        tick();
      check(env.reads_open > 0, "no L2 read was open at the reset");

      phase($sformatf("reset %0d in mid-traffic", round));
      assert_reset();
      tick(env.rng.between(6, 20));
      // The first access after reset is offered in the first cycle out of reset
      for (int port = 0; port < PORTS; port++)
        first[port] = env.load(port, gid, make_vaddr(spread(35'h6_0000 + 35'(port)), port, port, port));
      release_reset();
      tick(2);
      for (int port = 0; port < PORTS; port++)
        check(!first[port].accepted, $sformatf("port %0d accepted a request before ready could rise", port));
      drain("first accesses after reset", 400);
      for (int port = 0; port < PORTS; port++)
        check(first[port].read_seen, $sformatf("first load on port %0d after reset hit", port));

      phase($sformatf("stray fill for a read sent before reset %0d", round));
      if (env.ids_open_at_reset.size() > 0) begin
        env.stray_id = env.ids_open_at_reset[0];
        env.stray_any_id = 1;
        env.strays_wanted = 1;
        tick(20);
        env.stray_id = -1;
        env.stray_any_id = 0;
        check(env.strays_wanted == 0, "stray fill was not accepted");
      end
      random_traffic(gid, 60, 20);
      drain("after reset");
    end
    env.set_l2(8, 40, 100, 100);
    test_mode_reset();
    random_traffic(gid, 60, 20);
    drain("after test mode");
  endtask

  // Reset and release with the clock root on scan_clk. The functional clock is
  // stopped at the pin meanwhile, so ready can only rise on scan clock edges.
  task automatic test_mode_reset();
    int edges;
    phase("reset and release in test mode, functional clock stopped");
    assert_reset();
    tick(8);
    env.test_mode = 1;
    @(negedge clk);
    test_mode = 1'b1;
    clk_stop = 1'b1;
    repeat (6)
      @(negedge scan_clk);
    check(req_ready === '0 && l2_fill_ready === 1'b0, "ready high in reset in test mode");

    // Release between scan clock edges, then count edges until every ready is high
    reset_hold = 1;
    edges = 0;
    while (edges < 8 && !(req_ready === '1 && l2_fill_ready === 1'b1)) begin
      @(negedge scan_clk);
      edges++;
    end
    if (req_ready === '1 && l2_fill_ready === 1'b1)
      $display("[%0d] ready %0d scan clock edges after the release in test mode", env.cycle, edges);
    check(req_ready === '1 && l2_fill_ready === 1'b1,
          $sformatf("ready %b, fill ready %b, 8 scan clock edges after the release in test mode", req_ready, l2_fill_ready));
    check(edges >= 3, $sformatf("ready rose %0d scan clock edges after the release in test mode, expected 3 or more", edges));

    // Reset again on the scan clock, then hand the root back to clk
    reset_hold = 0;
    repeat (6)
      @(negedge scan_clk);
    check(req_ready === '0 && l2_fill_ready === 1'b0, "ready high after a reset in test mode");
    @(negedge clk);
    test_mode = 1'b0;
    clk_stop = 1'b0;
    env.test_mode = 0;
    tick(16);
    release_reset();
    tick(12);
  endtask

  // State run

  function automatic bit [48:0] state_line(int line, int set, int bank, int sector);
    return make_vaddr(spread(35'h9_0000 + 35'(line * SETS + set)), set, bank, sector);
  endfunction

  // Lines in every way of one set
  task automatic fill_set(bit [15:0] gid, int set, int lines, string what);
    for (int bank = 0; bank < BANKS; bank++)
      for (int line = 0; line < lines; line++)
        void'(env.load(bank, gid, state_line(line, set, bank, 0)));
    drain(what);
  endtask

  task automatic run_state();
    bit [15:0] gid;
    l1d_request loads[$];
    l1d_request request;
    int reads_before;
    gid = 16'h57A7;
    env.cycle_limit = 12000;
    env.set_l2(30, 30, 100, 100);

    // Tag macros that were never written hold random entries, whose parity is
    // almost always bad. Only a lookup may act on that parity.
    phase("a fill install after a read of a cold set leaves the other ways alone");
    fill_set(gid, 30, 4, "four lines in set 30");
    for (int bank = 0; bank < BANKS; bank++) begin
      void'(env.load(bank, gid, state_line(0, 30, bank, 1)));
      void'(env.load(bank, gid, state_line(4, 31, bank, 0)));
    end
    drain("a sector miss, then a read of a cold set");
    loads.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int line = 0; line < 4; line++)
        loads.push_back(env.load(bank, gid, state_line(line, 30, bank, 0)));
      loads.push_back(env.load(bank, gid, state_line(0, 30, bank, 1)));
    end
    drain("set 30 again");
    check(count_missed(loads) == 0, $sformatf("%0d of %0d lines of set 30 missed after the installs", count_missed(loads), loads.size()));

    phase("after a reset, four lines take the four ways of every set");
    reset_cache(16);
    tick(12);
    env.set_l2(10, 20, 100, 100);
    for (int set = 0; set < SETS; set++)
      fill_set(gid, set, 4, $sformatf("four lines in set %0d", set));
    loads.delete();
    for (int set = 0; set < SETS; set++)
      for (int bank = 0; bank < BANKS; bank++)
        for (int line = 0; line < 4; line++)
          loads.push_back(env.load(bank, gid, state_line(line, set, bank, 0)));
    drain("every line again");
    check(count_missed(loads) == 0, $sformatf("%0d of %0d lines missed with four lines a set", count_missed(loads), loads.size()));

    // The first line of each set took way 0 from the reset state of the replacement
    // bits. The fifth line comes a few cycles after the touch, so that it reads the
    // replacement bits from the set and not from the touch in the cycle before.
    phase("a miss never evicts the most recently used line of its set");
    for (int first = 0; first < SETS; first += 4) begin
      for (int bank = 0; bank < BANKS; bank++)
        for (int set = first; set < first + 4; set++)
          void'(env.load(bank, gid, state_line(0, set, bank, 0)));
      tick(12);
      for (int bank = 0; bank < BANKS; bank++)
        for (int set = first; set < first + 4; set++)
          void'(env.load(bank, gid, state_line(5, set, bank, 0)));
      drain("a fifth line");
      loads.delete();
      for (int bank = 0; bank < BANKS; bank++)
        for (int set = first; set < first + 4; set++)
          loads.push_back(env.load(bank, gid, state_line(0, set, bank, 0)));
      drain("the most recently used line");
      check(count_missed(loads) == 0,
            $sformatf("sets %0d to %0d: %0d most recently used lines were evicted", first, first + 3, count_missed(loads)));
    end

    // Invalidate-all of the first half clears the second half's lines too, so
    // each half loads its lines again, four sets a bank at a time
    phase("invalidate-all poisons the pending sectors of every set");
    for (int half = 0; half < 2; half++) begin
      for (int first = half * 16; first < half * 16 + 16; first += 4) begin
        for (int set = first; set < first + 4; set++)
          for (int bank = 0; bank < BANKS; bank++)
            void'(env.load(bank, gid, state_line(0, set, bank, 0)));
        drain("a line a set");
      end
      env.hold_fills = 1;
      for (int set = half * 16; set < half * 16 + 16; set++)
        for (int bank = 0; bank < BANKS; bank++)
          void'(env.load(bank, gid, state_line(0, set, bank, 2)));
      for (int step = 0; step < 400 && env.reads_open < 64; step++)
        tick();
      check(env.reads_open == 64, $sformatf("%0d L2 reads open before invalidate-all, expected 64", env.reads_open));
      timed_control(COMMAND_INVALIDATE_ALL, 16'h0, 4'h0, 40, "invalidate-all with 64 sectors pending");
      env.hold_fills = 0;
      drain("pending sectors after invalidate-all");
      loads.delete();
      for (int set = half * 16; set < half * 16 + 16; set++)
        for (int bank = 0; bank < BANKS; bank++) begin
          loads.push_back(env.load(bank, gid, state_line(0, set, bank, 2)));
          loads.push_back(env.load(bank, gid, state_line(0, set, bank, 0)));
        end
      drain("reload after invalidate-all");
      check(count_missed(loads) == loads.size(),
            $sformatf("sets %0d to %0d: %0d of %0d sectors hit after invalidate-all", half * 16, half * 16 + 15,
                      loads.size() - count_missed(loads), loads.size()));
    end

    // Four tag misses a bank take the four allocation registers in turn
    phase("every allocation register takes the permissions of a fill ahead of its primary fill");
    drain("before the allocation registers");
    for (int bank = 0; bank < BANKS; bank++)
      for (int line = 0; line < 4; line++)
        env.set_slow_sector(gid, state_line(8 + line, 4 + line, bank, 0), 300);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int line = 0; line < 4; line++)
        void'(env.load(bank, gid, state_line(8 + line, 4 + line, bank, 0)));
      for (int line = 0; line < 4; line++)
        void'(env.load(bank, gid, state_line(8 + line, 4 + line, bank, 1)));
    end
    tick(120);
    loads.delete();
    for (int bank = 0; bank < BANKS; bank++)
      for (int line = 0; line < 4; line++) begin
        loads.push_back(env.load(bank, gid, state_line(8 + line, 4 + line, bank, 1)));
        request = env.store(bank, gid, state_line(8 + line, 4 + line, bank, 1), env.rng.wide(), 32'hFFFF_FFFF);
        request.expect_status = STATUS_OK;
      end
    tick(100);
    foreach (loads[index])
      check(loads[index].done && loads[index].status == STATUS_OK && !loads[index].read_seen,
            $sformatf("%s: not a hit with status 0 while its line's primary fill was out", loads[index].describe()));
    drain("primary fills");
  endtask

  // Parity run
  //
  // The specification (section Tag parity errors) has a macro entry with bad
  // parity match nothing, and its way's valid bits cleared in the same C4, so
  // that the next access to the line misses. The bench cannot write a macro,
  // so this run has the tag macro's model invert one bit of one read: in each
  // way's macro, the first read of each row whose entry holds PARITY_TAG_A in
  // its tag field, given with the run as +fakeram_32x46_upset_match, _mask and
  // _bit. The stored entry stays good, so only a way that was cleared makes
  // line A miss again.
  //
  // Line A goes into one set of bank 0 for each way: in round k, k filler
  // lines take the set first, so that line A takes the k-th free way. Then
  // line B's lookup reads line A's entry with the bit inverted, and line A
  // must miss. Line A, read again from the L2 into another way, meets that
  // way's upset at its next lookup, so whether that lookup hits is not
  // checked; the scoreboard checks its data.

  localparam bit [34:0] PARITY_TAG_A = 35'h3_5A6C_91E7;
  localparam bit [34:0] PARITY_TAG_B = 35'h4_C3B1_7D28;
  localparam int        PARITY_SET   = 9;
  localparam int        PARITY_WAYS  = 4;

  function automatic bit [48:0] parity_filler(int round, int line);
    return make_vaddr(spread(35'h6_0000 + 35'(round * 4 + line)), PARITY_SET + round, 0, 0);
  endfunction

  task automatic run_parity();
    bit [15:0] gid;
    bit [45:0] match;
    bit [45:0] mask;
    int upset_bit;
    bit [48:0] line_a;
    bit [48:0] line_b;
    l1d_request first;
    l1d_request second;
    l1d_request again;
    l1d_request after;
    l1d_request b_again;
    l1d_request fillers[$];
    gid = 16'hBA71;
    env.cycle_limit = 8000;
    env.set_l2(20, 20, 100, 100);
    if (!$value$plusargs("fakeram_32x46_upset_match=%h", match) ||
        !$value$plusargs("fakeram_32x46_upset_mask=%h", mask) ||
        !$value$plusargs("fakeram_32x46_upset_bit=%d", upset_bit))
      env.abort("the parity run needs +fakeram_32x46_upset_match, _mask and _bit");
    if (mask != 46'h7_FFFF_FFFF || match != {11'b0, PARITY_TAG_A} || upset_bit < 0 || upset_bit > 40)
      env.abort($sformatf("the upset plusargs (match %h, mask %h, bit %0d) do not name line A's tag field",
                          match, mask, upset_bit));

    for (int round = 0; round < PARITY_WAYS; round++) begin
      line_a = make_vaddr(PARITY_TAG_A, PARITY_SET + round, 0, 0);
      line_b = make_vaddr(PARITY_TAG_B, PARITY_SET + round, 0, 0);

      phase($sformatf("round %0d: %0d filler lines, then line A, into set %0d of bank 0",
                      round, round, PARITY_SET + round));
      fillers.delete();
      for (int line = 0; line < round; line++) begin
        fillers.push_back(env.load(line % PORTS, gid, parity_filler(round, line)));
        drain("a filler line");
      end
      check(count_missed(fillers) == round, $sformatf("round %0d: a filler line hit before it was loaded", round));
      first = env.load(0, gid, line_a);
      drain("line A");
      check(first.read_seen, $sformatf("round %0d: line A hit before it was loaded", round));

      phase($sformatf("round %0d: line B, whose lookup reads line A's entry with one bit inverted", round));
      second = env.load(1, gid, line_b);
      drain("line B");
      check(second.read_seen, $sformatf("round %0d: line B hit before it was loaded", round));

      phase($sformatf("round %0d: line A again, whose way was cleared, misses and reads the L2", round));
      again = env.load(2, gid, line_a);
      drain("line A after the parity error");
      check(again.read_seen, $sformatf("round %0d: line A hit after its way saw a parity error, expected a miss and an L2 read", round));

      // The set holds at most four lines, so line B is checked only while
      // the fillers, line A and line B leave no line to evict.
      phase($sformatf("round %0d: line A and line B once more", round));
      after = env.load(3, gid, line_a);
      b_again = env.load(0, gid, line_b);
      drain("lines A and B");
      if (round + 2 <= PARITY_WAYS)
        check(!b_again.read_seen, $sformatf("round %0d: line B missed although no parity error touched its entry", round));
    end
  endtask

  // Random run

  task automatic run_random();
    bit [15:0] gids[18];
    env.cycle_limit = 16000;
    for (int index = 0; index < 18; index++)
      gids[index] = 16'h9000 + 16'(index * 37);
    env.set_error(gids[3], make_vaddr(spread(35'h8_0001), 1, 1, 0));
    env.set_permission(gids[4], make_vaddr(spread(35'h8_0002), 2, 2, 0), 1'b0, 1'b1);
    env.set_permission(gids[5], make_vaddr(spread(35'h8_0003), 3, 3, 0), 1'b1, 1'b0);
    env.set_permission(gids[6], make_vaddr(spread(35'h8_0001), 1, 1, 0), 1'b0, 1'b0);

    phase("seeded mix");
    env.set_l2(3, 90, 75, 75);
    for (int step = 0; step < 400; step++) begin
      if (step % 100 == 50)
        env.set_l2(env.rng.between(1, 10), env.rng.between(10, 150), env.rng.between(30, 100), env.rng.between(30, 100));
      for (int port = 0; port < PORTS; port++) begin
        bit [15:0] gid;
        bit [48:0] address;
        int choice;
        gid = gids[env.rng.below(step < 200 ? 8 : 18)];
        address = make_vaddr(spread(35'h8_0000 + 35'(env.rng.below(5))), env.rng.below(4), env.rng.below(BANKS), port);
        choice = env.rng.below(100);
        if (choice < 22)
          void'(env.store(port, gid, address, env.rng.wide(), env.rng.store_mask(), env.rng.below(3)));
        else if (choice < 24 && port == 0)
          void'(env.control(0, 2'(env.rng.below(4)), gids[env.rng.below(18)], 4'(env.rng.below(16)), env.rng.below(4)));
        else if (choice < 25)
          void'(env.control(port, 2'(env.rng.below(4)), gid, 4'(env.rng.below(16))));
        else if (choice < 26)
          void'(env.reserved(port));
        else begin
          address[6:5] = 2'(env.rng.below(SECTORS));
          void'(env.load(port, gid, address, env.rng.chance(25) ? env.rng.below(5) : 0));
        end
      end
    end
    while (env.queued() > 0) begin
      tick(300);
      env.strays_wanted++;
    end
    drain("seeded mix", 8000);
  endtask

  // Latency run, short enough for gate-level netlists

  task automatic run_latency();
    bit [15:0] gid;
    bit [34:0] tag;
    int reads_before;
    int timed_before;
    gid = 16'h1A7E;
    tag = spread(35'h7_1A7E);
    env.cycle_limit = 4000;
    env.set_l2(8, 30, 100, 100);

    phase("warm 16 lines");
    warm(gid, tag, 4, "warm");
    tick(150);
    reads_before = env.board.l2_reads;
    timed_before = env.uncontended_hits;

    phase("one hit at a time on every port and bank");
    for (int port = 0; port < PORTS; port++)
      for (int bank = 0; bank < BANKS; bank++) begin
        void'(env.load(port, gid, make_vaddr(tag, (port + bank) % 4, bank, env.rng.below(SECTORS))));
        tick(24);
      end
    drain("single hits");

    phase("four ports at once, each on a bank of its own");
    for (int step = 0; step < 8; step++) begin
      for (int port = 0; port < PORTS; port++)
        void'(env.load(port, gid, make_vaddr(tag, env.rng.below(4), (port + step) % BANKS, env.rng.below(SECTORS))));
      tick(24);
    end
    drain("parallel hits");

    // Every load of both phases must have hit and been timed
    check(env.board.l2_reads == reads_before,
          $sformatf("hits: %0d L2 reads, expected none", env.board.l2_reads - reads_before));
    check(env.uncontended_hits - timed_before == 48,
          $sformatf("hits: %0d of 48 loads timed as uncontended hits", env.uncontended_hits - timed_before));
  endtask

  // Review run, directed cases read from tests/cases

  function automatic l1d_request named(string name);
    if (!labels.exists(name)) begin
      env.board.fail($sformatf("%s line %0d: no request is labelled %s", case_file, case_line, name));
      return null;
    end
    return labels[name];
  endfunction

  function automatic int word_count(string line);
    int count;
    bit in_word;
    count = 0;
    in_word = 0;
    for (int index = 0; index < line.len(); index++) begin
      if (line[index] == 8'd32 || line[index] == 8'd9 || line[index] == 8'd13 || line[index] == 8'd10) begin
        in_word = 0;
      end else if (!in_word) begin
        in_word = 1;
        count++;
      end
    end
    return count;
  endfunction

  task automatic case_error(string message);
    env.abort($sformatf("%s line %0d: %s", case_file, case_line, message));
  endtask

  task automatic play_case(string file_name);
    int    handle;
    string line;
    string word;
    string name;
    string other;
    int    count;
    int    port;
    int    set;
    int    bank;
    int    sector;
    int    gap;
    int    value;
    int    extra;
    int    words;
    string padded;
    bit [63:0] gid;
    bit [63:0] tag;
    bit [63:0] mask;
    bit [63:0] data_seed;
    l1d_request request;
    l1d_request reference;

    case_file = file_name;
    case_line = 0;
    labels.delete();
    last_request = null;
    handle = $fopen(file_name, "r");
    if (handle == 0)
      env.abort($sformatf("cannot open case file %s", file_name));

    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      case_line++;
      if (line.len() > 0 && line[line.len() - 1] == 8'd10)
        line = line.substr(0, line.len() - 2);
      if (case_line == 1) begin
        if (line.len() < 2 || line[0] != "#")
          case_error("the first line must be a title comment");
        phase(line.substr(2, line.len() - 1));
        continue;
      end
      // Optional fields read as zero, since some simulators stop at the end of the text
      word = "";
      words = word_count(line);
      if (words == 0)
        continue;
      count = $sscanf(line, "%s", word);
      if (word[0] == "#")
        continue;
      padded = {line, " 0 0 0 0"};

      gap = 0;
      case (word)
        "clean": begin
          drain($sformatf("%s line %0d", file_name, case_line));
          reset_cache(16);
          env.set_l2(8, 40, 100, 100);
          tick(12);
        end
        "l2": begin
          count = $sscanf(padded, "%s %d %d %d %d", word, port, set, bank, sector);
          if (words != 5)
            case_error("l2 MIN MAX READY FILL");
          env.set_l2(port, set, bank, sector);
        end
        "perm": begin
          count = $sscanf(padded, "%s %h %h %d %d %d %d", word, gid, tag, set, bank, port, value);
          if (words != 7)
            case_error("perm GID TAG SET BANK READ WRITE");
          env.set_permission(gid[15:0], make_vaddr(tag[34:0], set, bank, 0), port[0], value[0]);
        end
        "error": begin
          count = $sscanf(padded, "%s %h %h %d %d", word, gid, tag, set, bank);
          if (words != 5)
            case_error("error GID TAG SET BANK");
          env.set_error(gid[15:0], make_vaddr(tag[34:0], set, bank, 0));
        end
        "slow": begin
          count = $sscanf(padded, "%s %h %h %d %d %d", word, gid, tag, set, bank, value);
          if (words != 6)
            case_error("slow GID TAG SET BANK CYCLES");
          env.set_slow(gid[15:0], make_vaddr(tag[34:0], set, bank, 0), value);
        end
        "slow_sector": begin
          count = $sscanf(padded, "%s %h %h %d %d %d %d", word, gid, tag, set, bank, sector, value);
          if (words != 7)
            case_error("slow_sector GID TAG SET BANK SECTOR CYCLES");
          env.set_slow_sector(gid[15:0], make_vaddr(tag[34:0], set, bank, sector), value);
        end
        "load": begin
          count = $sscanf(padded, "%s %d %h %h %d %d %d %d", word, port, gid, tag, set, bank, sector, gap);
          if (words < 7 || words > 8)
            case_error("load PORT GID TAG SET BANK SECTOR [GAP]");
          last_request = env.load(port, gid[15:0], make_vaddr(tag[34:0], set, bank, sector), gap);
        end
        "store": begin
          count = $sscanf(padded, "%s %d %h %h %d %d %d %h %h %d", word, port, gid, tag, set, bank, sector, mask, data_seed, gap);
          if (words < 9 || words > 10)
            case_error("store PORT GID TAG SET BANK SECTOR MASK SEED [GAP]");
          last_request = env.store(port, gid[15:0], make_vaddr(tag[34:0], set, bank, sector), seeded_data(data_seed), mask[31:0], gap);
        end
        "control": begin
          count = $sscanf(padded, "%s %d %d %h %d %d", word, port, value, gid, extra, gap);
          if (words < 5 || words > 6)
            case_error("control PORT COMMAND GID VALUE [GAP]");
          last_request = env.control(port, value[1:0], gid[15:0], extra[3:0], gap);
        end
        "reserved": begin
          count = $sscanf(padded, "%s %d %d", word, port, gap);
          if (words < 2 || words > 3)
            case_error("reserved PORT [GAP]");
          last_request = env.reserved(port, gap);
        end
        "label": begin
          count = $sscanf(padded, "%s %s", word, name);
          if (words != 2 || last_request == null)
            case_error("label NAME, after a request");
          last_request.label = name;
          labels[name] = last_request;
        end
        "flood", "stream": begin
          if (word == "flood") begin
            count = $sscanf(padded, "%s %d %h %h %d %d", word, port, gid, tag, bank, value);
            if (words != 6)
              case_error("flood PORT GID TAG BANK COUNT");
          end else begin
            count = $sscanf(padded, "%s %d %h %h %d", word, port, gid, tag, value);
            bank = -1;
            if (words != 5)
              case_error("stream PORT GID TAG COUNT");
          end
          for (int step = 0; step < value; step++)
            last_request = env.load(port, gid[15:0],
                                    make_vaddr(tag[34:0], env.rng.below(8), bank < 0 ? (port + step) % BANKS : bank, env.rng.below(SECTORS)));
        end
        "warm": begin
          count = $sscanf(padded, "%s %h %h", word, gid, tag);
          if (words != 3)
            case_error("warm GID TAG");
          warm(gid[15:0], tag[34:0], 8, $sformatf("%s line %0d", file_name, case_line));
        end
        "idle": begin
          count = $sscanf(padded, "%s %d", word, value);
          if (words != 2)
            case_error("idle CYCLES");
          tick(value);
        end
        "drain":
          drain($sformatf("%s line %0d", file_name, case_line));
        "mark": begin
          marked_reads = env.board.l2_reads;
          marked_stores = env.board.l2_stores;
        end
        "reads", "writes": begin
          count = $sscanf(padded, "%s %d", word, value);
          if (words != 2)
            case_error("reads COUNT or writes COUNT");
          extra = word == "reads" ? env.board.l2_reads - marked_reads : env.board.l2_stores - marked_stores;
          other = word == "reads" ? "reads" : "stores";
          check(extra == value, $sformatf("%s line %0d: %0d L2 %s since the mark, expected %0d",
                                          file_name, case_line, extra, other, value));
        end
        "status": begin
          count = $sscanf(padded, "%s %s %d", word, name, value);
          if (words != 3)
            case_error("status NAME STATUS");
          request = named(name);
          if (request != null && !request.done)
            env.board.fail($sformatf("%s line %0d: %s is not answered, expected status %0d", file_name, case_line,
                                     request.describe(), value));
          else if (request != null)
            check(request.status == value[1:0], $sformatf("%s line %0d: %s has status %0d, expected %0d", file_name,
                                                          case_line, request.describe(), request.status, value));
        end
        "missed", "hit", "pending": begin
          count = $sscanf(padded, "%s %s", word, name);
          if (words != 2)
            case_error("missed NAME, hit NAME or pending NAME");
          request = named(name);
          if (request != null) begin
            if (word == "missed")
              check(request.done && request.read_seen, $sformatf("%s line %0d: %s did not miss", file_name, case_line, request.describe()));
            else if (word == "hit")
              check(request.done && !request.read_seen, $sformatf("%s line %0d: %s did not hit", file_name, case_line, request.describe()));
            else
              check(!request.done, $sformatf("%s line %0d: %s is already answered", file_name, case_line, request.describe()));
          end
        end
        "after": begin
          count = $sscanf(padded, "%s %s %s", word, name, other);
          if (words != 3)
            case_error("after NAME OTHER");
          request = named(name);
          reference = named(other);
          if (request != null && reference != null)
            check(request.done && reference.done && request.response_cycle > reference.response_cycle,
                  $sformatf("%s line %0d: %s answered at %0d, not after %s at %0d", file_name, case_line,
                            request.describe(), request.response_cycle, reference.describe(), reference.response_cycle));
        end
        "latency", "within": begin
          count = $sscanf(padded, "%s %s %d", word, name, value);
          if (words != 3)
            case_error("latency NAME CYCLES or within NAME CYCLES");
          request = named(name);
          if (request != null) begin
            $display("[%0d] %s took %0d cycles", env.cycle, request.describe(), request.latency());
            if (word == "latency")
              check(request.done && request.latency() == value,
                    $sformatf("%s line %0d: %s took %0d cycles, expected %0d", file_name, case_line, request.describe(), request.latency(), value));
            else
              check(request.done && request.latency() <= value,
                    $sformatf("%s line %0d: %s took %0d cycles, expected at most %0d", file_name, case_line, request.describe(), request.latency(), value));
          end
        end
        "hold", "release": begin
          count = $sscanf(padded, "%s %s", word, name);
          if (words == 1 && word == "release")
            release_reset();
          else if (words == 2 && name == "requests")
            env.hold_requests = word == "hold";
          else if (words == 2 && name == "fills")
            env.hold_fills = word == "hold";
          else
            case_error("hold requests|fills, release requests|fills, or release after reset");
        end
        "stray": begin
          count = $sscanf(padded, "%s %d", word, value);
          if (words != 2)
            case_error("stray ID, or stray -1 for an ID open at the last reset");
          if (env.reads_open != 0 || env.board.open_count() != 0)
            case_error("stray fills are sent only while no read is open");
          if (value < 0) begin
            if (env.ids_open_at_reset.size() == 0)
              case_error("no read was open at the last reset");
            value = env.ids_open_at_reset[0];
          end
          env.stray_id = value;
          env.stray_any_id = 1;
          env.strays_wanted = 1;
          tick(20);
          check(env.strays_wanted == 0, $sformatf("%s line %0d: stray fill with ID %0d was not accepted", file_name, case_line, value));
          env.strays_wanted = 0;
          env.stray_id = -1;
          env.stray_any_id = 0;
        end
        "reset": begin
          count = $sscanf(padded, "%s %d", word, value);
          if (words != 2)
            case_error("reset CYCLES, then requests, then release");
          assert_reset();
          tick(value);
        end
        default:
          case_error($sformatf("unknown command %s", word));
      endcase
    end
    $fclose(handle);
    drain($sformatf("end of %s", file_name));
  endtask

  task automatic run_review();
    string cases[$];
    string single;
    env.cycle_limit = 20000;
    cases = '{"r1_fill_after_store", "r2_sector_miss", "r3_recycle_and_invalidate", "r4_miss_under_hits",
              "r5_reset_and_stray_fill", "r6_allocation_registers", "r7_l2_error", "s1_stale_tag",
              "s2_dropped_fill_tag", "s3_store_acknowledge", "s4_conflict_queue", "s5_miss_permission",
              "m1_sector_fill_before_primary"};
    if ($value$plusargs("case=%s", single)) begin
      cases.delete();
      cases.push_back(single);
    end
    foreach (cases[index])
      play_case({"tests/cases/", cases[index], ".txt"});
  endtask

  // Run selection

  initial begin
    int value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", value))
      seed = value;
    env.test_name = test_name;
    env.set_seed(seed);
    $display("[0] test %s, seed %0d", test_name, seed);

    // Reset from whatever state the design starts in
    repeat (16)
      @(posedge clk);
    release_reset();
    tick(12);

    case (test_name)
      "workload":  run_workload();
      "conflicts": run_conflicts();
      "misses":    run_misses();
      "stores":    run_stores();
      "recycle":   run_recycle();
      "control":   run_control();
      "errors":    run_errors();
      "reset":     run_reset();
      "review":    run_review();
      "random":    run_random();
      "state":     run_state();
      "parity":    run_parity();
      "latency":   run_latency();
      default:     env.abort($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

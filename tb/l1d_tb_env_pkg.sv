// Shared testbench environment
package l1d_tb_env_pkg;
  import l1d_tb_pkg::*;
  import l1d_tb_scoreboard_pkg::*;

  class l1d_env;
    l1d_scoreboard board;
    l1d_random     rng;
    l1d_request    queue[PORTS][$];
    bit            presenting[PORTS];

    string  test_name;
    longint seed;
    longint cycle;
    bit     judge;
    bit     test_mode;
    longint cycle_limit;
    int     stall_limit;

    // port drivers
    int gap_percent[PORTS];
    bit junk_fields;

    // L2 model
    int latency_min;
    int latency_max;
    int request_ready_percent;
    int fill_percent;
    bit hold_requests;
    bit hold_fills;
    int strays_wanted;
    int strays_sent;
    int stray_id;
    bit stray_any_id;
    int echoes_wanted;
    int echoes_sent;
    int fills_delivered;
    int reads_open;
    int ids_open_at_reset[$];

    // L2 request port, counted over the cycles out of reset
    longint request_cycles;
    longint request_ready_cycles;
    longint requests_accepted;

    // +trace prints every transfer
    bit trace;

    // latency monitor results
    int uncontended_hits;
    int hit_latency_max;

    function new();
      board = new();
      rng = new(64'h1);
      test_name = "";
      seed = 1;
      cycle = 0;
      judge = 0;
      test_mode = 0;
      cycle_limit = 20000;
      stall_limit = 3000;
      for (int port = 0; port < PORTS; port++) begin
        gap_percent[port] = 0;
        presenting[port] = 0;
      end
      junk_fields = 1;
      latency_min = 8;
      latency_max = 40;
      request_ready_percent = 100;
      fill_percent = 100;
      hold_requests = 0;
      hold_fills = 0;
      strays_wanted = 0;
      strays_sent = 0;
      stray_id = -1;
      stray_any_id = 0;
      echoes_wanted = 0;
      echoes_sent = 0;
      fills_delivered = 0;
      reads_open = 0;
      ids_open_at_reset.delete();
      request_cycles = 0;
      request_ready_cycles = 0;
      requests_accepted = 0;
      trace = $test$plusargs("trace");
      uncontended_hits = 0;
      hit_latency_max = 0;
    endfunction

    function void set_seed(longint value);
      seed = value;
      rng = new(value);
    endfunction

    function l1d_request make(int port, bit [1:0] op, bit [15:0] gid, bit [48:0] vaddr, int gap);
      l1d_request request;
      bit [63:0] noise;
      request = new();
      board.serial++;
      request.serial = board.serial;
      request.port = port;
      request.op = op;
      request.gid = gid;
      request.gap = gap;
      noise = rng.next();
      request.vaddr = junk_fields ? {vaddr[48:5], noise[4:0]} : vaddr;
      request.wdata = junk_fields ? rng.wide() : '0;
      request.wmask = junk_fields ? noise[63:32] : '0;
      queue[port].push_back(request);
      return request;
    endfunction

    function l1d_request load(int port, bit [15:0] gid, bit [48:0] vaddr, int gap = 0);
      return make(port, OP_LOAD, gid, vaddr, gap);
    endfunction

    function l1d_request store(int port, bit [15:0] gid, bit [48:0] vaddr, bit [255:0] data, bit [31:0] mask, int gap = 0);
      l1d_request request;
      request = make(port, OP_STORE, gid, vaddr, gap);
      request.wdata = data;
      request.wmask = mask;
      return request;
    endfunction

    // Put the command in vaddr[1:0] and the interval in wdata[3:0], with noise elsewhere
    function l1d_request control(int port, bit [1:0] command, bit [15:0] gid, bit [3:0] value, int gap = 0);
      l1d_request request;
      bit [63:0] noise;
      noise = rng.next();
      request = make(port, OP_CONTROL, gid, {noise[48:2], command}, gap);
      request.vaddr = {noise[48:2], command};
      request.wdata[3:0] = value;
      return request;
    endfunction

    function l1d_request reserved(int port, int gap = 0);
      l1d_request request;
      bit [63:0] noise;
      noise = rng.next();
      request = make(port, OP_RESERVED, noise[63:48], noise[48:0], gap);
      request.vaddr = noise[48:0];
      return request;
    endfunction

    function int queued();
      int count;
      count = 0;
      for (int port = 0; port < PORTS; port++)
        count += queue[port].size() + (presenting[port] ? 1 : 0);
      return count;
    endfunction

    function void clear_queues();
      for (int port = 0; port < PORTS; port++)
        queue[port].delete();
    endfunction

    function void set_l2(int minimum, int maximum, int ready_percent, int valid_percent);
      latency_min = minimum;
      latency_max = maximum;
      request_ready_percent = ready_percent;
      fill_percent = valid_percent;
    endfunction

    function void set_permission(bit [15:0] gid, bit [48:0] vaddr, bit read, bit write);
      board.model.permission_table[line_key(gid, vaddr)] = {write, read};
    endfunction

    function void set_error(bit [15:0] gid, bit [48:0] vaddr);
      board.model.error_table[line_key(gid, vaddr)] = 1'b1;
    endfunction

    function void set_slow(bit [15:0] gid, bit [48:0] vaddr, int cycles);
      board.model.slow_table[line_key(gid, vaddr)] = cycles;
    endfunction

    function void set_slow_sector(bit [15:0] gid, bit [48:0] vaddr, int cycles);
      board.model.slow_sector_table[sector_key(gid, vaddr)] = cycles;
    endfunction

    // End the run at once
    function void abort(string message);
      board.fail(message);
      board.report_open();
      $display("BENCH FAIL %s: %0d errors, %s", test_name, board.errors, message);
      $fatal(1, "%s", message);
    endfunction
  endclass

  l1d_env env = new();

endpackage

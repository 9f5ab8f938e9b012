// L1D four-state reset check
`timescale 1ns/1ps

module l1d_four_state_tb;

  localparam int  PORTS         = 4;
  localparam real PERIOD_NS     = 0.952;
  localparam int  RESET_CYCLES  = 12;
  localparam int  TRAFFIC       = 400;
  localparam int  DRAIN_LIMIT   = 3000;
  localparam int  REPORT_LIMIT  = 12;
  localparam int  FILL_QUEUE    = 64;

  // The reset pipeline has three stages and the output registers one more, so
  // control outputs are judged from the sixth edge with rst_n low on.
  localparam int  ACTED         = 6;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;

  // Port pins
  logic [PORTS-1:0]        req_valid;
  logic [PORTS-1:0]        req_ready;
  logic [PORTS-1:0][1:0]   req_op;
  logic [PORTS-1:0][48:0]  req_vaddr;
  logic [PORTS-1:0][15:0]  req_gid;
  logic [PORTS-1:0][255:0] req_wdata;
  logic [PORTS-1:0][31:0]  req_wmask;
  logic [PORTS-1:0][7:0]   req_tag;
  logic [PORTS-1:0]        rsp_valid;
  logic [PORTS-1:0][255:0] rsp_data;
  logic [PORTS-1:0][7:0]   rsp_tag;
  logic [PORTS-1:0][1:0]   rsp_status;

  // L2 pins
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic         l2_req_op;
  logic [43:0]  l2_req_addr;
  logic [15:0]  l2_req_gid;
  logic [5:0]   l2_req_id;
  logic [255:0] l2_req_wdata;
  logic [31:0]  l2_req_wmask;
  logic         l2_fill_valid;
  logic         l2_fill_ready;
  logic [5:0]   l2_fill_id;
  logic [255:0] l2_fill_data;
  logic [1:0]   l2_fill_perm;
  logic         l2_fill_err;
  logic [39:0]  scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #5.0 scan_clk = ~scan_clk;

  l1d dut (
    .clk           (clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (40'b0),
    .scan_out      (scan_out),
    .req0_valid    (req_valid[0]),
    .req0_ready    (req_ready[0]),
    .req0_op       (req_op[0]),
    .req0_vaddr    (req_vaddr[0]),
    .req0_gid      (req_gid[0]),
    .req0_wdata    (req_wdata[0]),
    .req0_wmask    (req_wmask[0]),
    .req0_tag      (req_tag[0]),
    .rsp0_valid    (rsp_valid[0]),
    .rsp0_data     (rsp_data[0]),
    .rsp0_tag      (rsp_tag[0]),
    .rsp0_status   (rsp_status[0]),
    .req1_valid    (req_valid[1]),
    .req1_ready    (req_ready[1]),
    .req1_op       (req_op[1]),
    .req1_vaddr    (req_vaddr[1]),
    .req1_gid      (req_gid[1]),
    .req1_wdata    (req_wdata[1]),
    .req1_wmask    (req_wmask[1]),
    .req1_tag      (req_tag[1]),
    .rsp1_valid    (rsp_valid[1]),
    .rsp1_data     (rsp_data[1]),
    .rsp1_tag      (rsp_tag[1]),
    .rsp1_status   (rsp_status[1]),
    .req2_valid    (req_valid[2]),
    .req2_ready    (req_ready[2]),
    .req2_op       (req_op[2]),
    .req2_vaddr    (req_vaddr[2]),
    .req2_gid      (req_gid[2]),
    .req2_wdata    (req_wdata[2]),
    .req2_wmask    (req_wmask[2]),
    .req2_tag      (req_tag[2]),
    .rsp2_valid    (rsp_valid[2]),
    .rsp2_data     (rsp_data[2]),
    .rsp2_tag      (rsp_tag[2]),
    .rsp2_status   (rsp_status[2]),
    .req3_valid    (req_valid[3]),
    .req3_ready    (req_ready[3]),
    .req3_op       (req_op[3]),
    .req3_vaddr    (req_vaddr[3]),
    .req3_gid      (req_gid[3]),
    .req3_wdata    (req_wdata[3]),
    .req3_wmask    (req_wmask[3]),
    .req3_tag      (req_tag[3]),
    .rsp3_valid    (rsp_valid[3]),
    .rsp3_data     (rsp_data[3]),
    .rsp3_tag      (rsp_tag[3]),
    .rsp3_status   (rsp_status[3]),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_op     (l2_req_op),
    .l2_req_addr   (l2_req_addr),
    .l2_req_gid    (l2_req_gid),
    .l2_req_id     (l2_req_id),
    .l2_req_wdata  (l2_req_wdata),
    .l2_req_wmask  (l2_req_wmask),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_data  (l2_fill_data),
    .l2_fill_perm  (l2_fill_perm),
    .l2_fill_err   (l2_fill_err)
  );

  // Pseudo-random stream (xorshift64), the same in every simulator
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [255:0] wide_random();
    logic [255:0] value;
    for (int word = 0; word < 4; word++)
      value[64*word +: 64] = next_random();
    return value;
  endfunction

  // Run state
  int  cycle = 0;
  int  reset_edges = 0;
  bit  traffic_on = 0;
  int  offered[PORTS];
  int  accepted = 0;
  int  responses = 0;
  int  l2_reads = 0;
  int  l2_stores = 0;
  int  fills = 0;
  int  unknown_cycles = 0;
  int  reports = 0;
  int  checked_cycles = 0;
  bit  presenting[PORTS];
  logic [7:0] next_tag[PORTS];

  // L2 read IDs waiting for their fills
  logic [5:0] fill_ids[$];
  int         fill_due[$];
  bit         fill_presenting = 0;

  // Cycles in which each output was unknown, and the first and last of them
  int unknown_count[string];
  int unknown_first[string];
  int unknown_last[string];

  function automatic void note_unknown(ref string names, input string name, input bit unknown);
    if (!unknown)
      return;
    names = {names, " ", name};
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = cycle;
    end
    unknown_count[name]++;
    unknown_last[name] = cycle;
  endfunction

  // Name the unknown control outputs of this cycle
  function automatic string unknown_outputs();
    string names;
    names = "";
    for (int port = 0; port < PORTS; port++) begin
      note_unknown(names, $sformatf("req%0d_ready", port), $isunknown(req_ready[port]));
      note_unknown(names, $sformatf("rsp%0d_valid", port), $isunknown(rsp_valid[port]));
      note_unknown(names, $sformatf("rsp%0d_status", port), $isunknown(rsp_status[port]));
      note_unknown(names, $sformatf("rsp%0d_status_with_valid", port), rsp_valid[port] === 1'b1 && $isunknown(rsp_status[port]));
      note_unknown(names, $sformatf("rsp%0d_tag", port), rsp_valid[port] === 1'b1 && $isunknown(rsp_tag[port]));
    end
    note_unknown(names, "l2_req_valid", $isunknown(l2_req_valid));
    note_unknown(names, "l2_req_op", $isunknown(l2_req_op));
    note_unknown(names, "l2_req_id", $isunknown(l2_req_id));
    note_unknown(names, "l2_fill_ready", $isunknown(l2_fill_ready));
    note_unknown(names, "scan_out", $isunknown(scan_out));
    return names;
  endfunction

  // Check the control outputs between edges, once reset has acted
  always @(negedge clk) begin
    string names;
    cycle++;
    if (!rst_n)
      reset_edges++;
    if (reset_edges >= ACTED) begin
      checked_cycles++;
      names = unknown_outputs();
      if (names != "") begin
        unknown_cycles++;
        if (reports < REPORT_LIMIT)
          $display("[%0d] unknown:%s", cycle, names);
        reports++;
      end
    end
  end

  // Drive every input in reset
  initial begin
    for (int port = 0; port < PORTS; port++) begin
      req_valid[port] = 1'b0;
      req_op[port] = '0;
      req_vaddr[port] = '0;
      req_gid[port] = '0;
      req_wdata[port] = '0;
      req_wmask[port] = '0;
      req_tag[port] = '0;
      offered[port] = 0;
      presenting[port] = 0;
      next_tag[port] = '0;
    end
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_data = '0;
    l2_fill_perm = '0;
    l2_fill_err = 1'b0;
  end

  // Choose one request for a port from a small pool of lines
  task automatic offer(int port);
    logic [63:0] choice;
    logic [34:0] line_tag;
    choice = next_random();
    line_tag = 35'h0_1F00 + 35'(choice[9:8]);
    req_valid[port] <= 1'b1;
    req_gid[port] <= choice[10] ? 16'h4A11 : 16'h4A22;
    req_vaddr[port] <= {line_tag, 5'(choice[12:11]), 2'(choice[14:13]), 2'(choice[16:15]), 5'(choice[21:17])};
    req_wdata[port] <= wide_random();
    req_wmask[port] <= choice[22] ? 32'hFFFF_FFFF : choice[63:32];
    req_tag[port] <= next_tag[port];
    next_tag[port] <= next_tag[port] + 8'd1;
    if (choice[27:24] == 4'd0)
      req_op[port] <= port == 0 ? 2'd2 : 2'd3;
    else if (choice[27:24] < 4'd5)
      req_op[port] <= 2'd1;
    else
      req_op[port] <= 2'd0;
    presenting[port] = 1;
    offered[port]++;
  endtask

  // Port drivers: a request in about one cycle of six while traffic runs
  // Between requests the fields are left unknown, since a ready port loads them into free
  // entries and slots whether or not valid is high.
  always @(negedge clk) begin
    logic [63:0] noise;
    for (int port = 0; port < PORTS; port++) begin
      noise = next_random();
      if (!presenting[port]) begin
        if (traffic_on && noise[2:0] == 3'd0)
          offer(port);
        else begin
          req_valid[port] <= 1'b0;
          req_op[port] <= 'x;
          req_vaddr[port] <= 'x;
          req_gid[port] <= 'x;
          req_wdata[port] <= 'x;
          req_wmask[port] <= 'x;
          req_tag[port] <= 'x;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++)
      if (rst_n && presenting[port] && req_valid[port] === 1'b1 && req_ready[port] === 1'b1) begin
        presenting[port] = 0;
        accepted++;
      end
    for (int port = 0; port < PORTS; port++)
      if (rst_n && rsp_valid[port] === 1'b1)
        responses++;
  end

  // L2: take requests, and answer reads after 8 to 39 cycles
  always @(posedge clk) begin
    if (rst_n && l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
      if (l2_req_op === 1'b0) begin
        l2_reads++;
        if (fill_ids.size() < FILL_QUEUE) begin
          fill_ids.push_back(l2_req_id);
          fill_due.push_back(cycle + 8 + int'(random_state[4:0]));
        end
      end else begin
        l2_stores++;
      end
    end
    if (rst_n && fill_presenting && l2_fill_ready === 1'b1) begin
      fill_presenting = 0;
      fills++;
    end
  end

  always @(negedge clk) begin
    logic [63:0] noise;
    noise = next_random();
    l2_req_ready <= rst_n && noise[1:0] != 2'd0;
    if (!fill_presenting && fill_ids.size() > 0 && fill_due[0] <= cycle) begin
      fill_presenting = 1;
      l2_fill_valid <= 1'b1;
      l2_fill_id <= fill_ids.pop_front();
      void'(fill_due.pop_front());
      l2_fill_data <= wide_random();
      l2_fill_perm <= noise[8:4] == 5'd0 ? 2'b01 : 2'b11;
      l2_fill_err <= noise[13:9] == 5'd0;
    end else if (!fill_presenting) begin
      l2_fill_valid <= 1'b0;
      l2_fill_id <= 'x;
      l2_fill_data <= 'x;
      l2_fill_perm <= 'x;
      l2_fill_err <= 'x;
    end
  end

  task automatic report_progress(string what);
    $display("[%0d] %s: %0d requests accepted, %0d responses, %0d L2 reads, %0d L2 stores, %0d fills, %0d cycles checked, %0d with unknown outputs",
             cycle, what, accepted, responses, l2_reads, l2_stores, fills, checked_cycles, unknown_cycles);
  endtask

  initial begin
    int waited;
    $display("[0] four-state reset check, reset for %0d cycles, %0d cycles of traffic", RESET_CYCLES, TRAFFIC);
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    report_progress("reset released");

    // Wait for the ports to open
    waited = 0;
    while (req_ready !== '1 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready !== '1)
      $display("[%0d] ERROR request ready is %b 20 cycles after reset", cycle, req_ready);

    traffic_on = 1;
    for (int step = 1; step <= TRAFFIC; step++) begin
      @(negedge clk);
      if (step % 100 == 0)
        report_progress("traffic");
    end
    traffic_on = 0;

    // Let every offered request be taken and answered
    waited = 0;
    while ((presenting[0] || presenting[1] || presenting[2] || presenting[3] || responses < accepted || fill_presenting ||
            fill_ids.size() > 0) && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (20)
      @(negedge clk);
    report_progress("drained");

    foreach (unknown_count[name])
      $display("[%0d] %s unknown in %0d cycles, first %0d, last %0d", cycle, name, unknown_count[name],
               unknown_first[name], unknown_last[name]);
    if (unknown_cycles > 0) begin
      $display("FOUR-STATE FAIL: control outputs were unknown in %0d of %0d cycles after reset acted", unknown_cycles, checked_cycles);
      $error("unknown control outputs");
    end else if (accepted < 100 || responses != accepted || l2_reads == 0 || l2_stores == 0 || fills == 0) begin
      $display("FOUR-STATE FAIL: the traffic did not complete (%0d accepted, %0d answered, %0d L2 reads, %0d L2 stores, %0d fills)",
               accepted, responses, l2_reads, l2_stores, fills);
      $error("traffic incomplete");
    end else begin
      $display("FOUR-STATE PASS: no unknown control output in %0d cycles after reset acted", checked_cycles);
    end
    $finish;
  end

endmodule

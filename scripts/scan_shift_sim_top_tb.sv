// Scan shift test of the top
`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 40;

  logic        scan_clk = 1'b0;
  logic [39:0] scan_in = '0;
  wire  [39:0] scan_out;
  int          lengths [CHAINS];
  bit          inverters [CHAINS];
  int          longest = 0;
  int          errors = 0;
  int          compared [CHAINS] = '{default: 0};
  int          differ [CHAINS] = '{default: 0};
  // Keep the sent words in one queue. An array of 40 queues, pushed in a loop, put every
  // chain's bit into the first queue in Verilator 5.046.
  logic [39:0] history [$];

  // Park the functional clock and shift on scan_clk through the root mux
  // Every functional input is held low, reset released.
  l1d dut (
    .clk           (1'b0),
    .scan_clk      (scan_clk),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req0_valid    (1'b0),
    .req0_ready    (),
    .req0_op       ('0),
    .req0_vaddr    ('0),
    .req0_gid      ('0),
    .req0_wdata    ('0),
    .req0_wmask    ('0),
    .req0_tag      ('0),
    .req1_valid    (1'b0),
    .req1_ready    (),
    .req1_op       ('0),
    .req1_vaddr    ('0),
    .req1_gid      ('0),
    .req1_wdata    ('0),
    .req1_wmask    ('0),
    .req1_tag      ('0),
    .req2_valid    (1'b0),
    .req2_ready    (),
    .req2_op       ('0),
    .req2_vaddr    ('0),
    .req2_gid      ('0),
    .req2_wdata    ('0),
    .req2_wmask    ('0),
    .req2_tag      ('0),
    .req3_valid    (1'b0),
    .req3_ready    (),
    .req3_op       ('0),
    .req3_vaddr    ('0),
    .req3_gid      ('0),
    .req3_wdata    ('0),
    .req3_wmask    ('0),
    .req3_tag      ('0),
    .rsp0_valid    (),
    .rsp0_data     (),
    .rsp0_tag      (),
    .rsp0_status   (),
    .rsp1_valid    (),
    .rsp1_data     (),
    .rsp1_tag      (),
    .rsp1_status   (),
    .rsp2_valid    (),
    .rsp2_data     (),
    .rsp2_tag      (),
    .rsp2_status   (),
    .rsp3_valid    (),
    .rsp3_data     (),
    .rsp3_tag      (),
    .rsp3_status   (),
    .l2_req_valid  (),
    .l2_req_ready  (1'b0),
    .l2_req_op     (),
    .l2_req_addr   (),
    .l2_req_gid    (),
    .l2_req_id     (),
    .l2_req_wdata  (),
    .l2_req_wmask  (),
    .l2_fill_valid (1'b0),
    .l2_fill_ready (),
    .l2_fill_id    ('0),
    .l2_fill_data  ('0),
    .l2_fill_perm  ('0),
    .l2_fill_err   (1'b0)
  );

  always #5 scan_clk = ~scan_clk;

  initial begin
    // Read each chain's length and the inversions outside its flops
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("inverter%0d=%%d", chain), inverters[chain])) begin
        $fatal(1, "scan: FAIL no length or inverter given for chain %0d", chain);
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    $display("scan: shifting %0d cycles, longest chain %0d flops", 3 * longest, longest);

    // Shift a random pattern through three lengths of the longest chain
    // Each SDFH flop passes its scan input on inverted (QN), so a chain of L flops with I
    // further inversions gives scan_out = scan_in delayed by L cycles, inverted L + I times.
    for (int cycle = 0; cycle < 3 * longest; cycle++) begin
      @(negedge scan_clk);
      scan_in = {$urandom, $urandom};
      history.push_back(scan_in);
      @(posedge scan_clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        bit expected;
        sent = cycle + 1 - lengths[chain];
        if (sent < 0) continue;
        expected = history[sent][chain] ^ ((lengths[chain] + inverters[chain]) % 2 == 1);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          errors++;
          differ[chain]++;
          if (errors <= 20) begin
            $display("scan: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
          end
        end
      end
      if ((cycle + 1) % longest == 0) begin
        $display("scan: %0d of %0d cycles shifted, %0d bits differ so far", cycle + 1,
                 3 * longest, errors);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d differ", chain, lengths[chain],
               compared[chain], differ[chain]);
    end
    if (errors) $display("scan: FAIL %0d bits differ", errors);
    else $display("scan: PASS every one of the %0d chains shifts its pattern to scan_out", CHAINS);
    $finish;
  end

endmodule

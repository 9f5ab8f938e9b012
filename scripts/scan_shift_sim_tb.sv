// Scan shift test of the bank partition
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  int         lengths [CHAINS];
  bit         inverters [CHAINS];
  int         longest = 0;
  int         errors = 0;
  bit         history [CHAINS][$];

  // Hold every functional input low and shift with scan_en high
  l1d_bank dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .req_enq          ('0),
    .req_store        ('0),
    .req_tag          ('0),
    .req_vtag         ('0),
    .req_set          ('0),
    .req_sector       ('0),
    .req_number       ('0),
    .req_issue        (1'b0),
    .req_issue_port   ('0),
    .req_issue_bypass (1'b0),
    .wr_install       (1'b0),
    .wr_data          ('0),
    .wr_mask          ('0),
    .wr_set           ('0),
    .wr_way           ('0),
    .wr_sector        ('0),
    .wr_perm          ('0),
    .wr_drop          (1'b0),
    .wr_primary       (1'b0),
    .wr_alloc         ('0),
    .sweep_start      (1'b0),
    .sweep_number     ('0),
    .sweep_force      (1'b0),
    .inv_all          (1'b0),
    .rsp_valid        (),
    .rsp_port         (),
    .rsp_tag          (),
    .rsp_data         (),
    .rsp_status       (),
    .mem_valid        (),
    .mem_kind         (),
    .mem_port         (),
    .mem_tag          (),
    .mem_vtag         (),
    .mem_set          (),
    .mem_sector       (),
    .mem_way          (),
    .mem_number       (),
    .mem_primary      (),
    .mem_alloc        (),
    .sweep_done       ()
  );

  always #5 clk = ~clk;

  initial begin
    // Read each chain's length and whether an inverter ends it
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("inverter%0d=%%d", chain), inverters[chain])) begin
        $display("scan: FAIL no length or inverter given for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end

    // Shift a random pattern through three chain lengths
    // Each flop passes on its scan input inverted (QN), so a chain of L flops and an
    // output inverter of I gives scan_out = scan_in delayed by L cycles, inverted L + I times.
    for (int cycle = 0; cycle < 3 * longest; cycle++) begin
      @(negedge clk);
      scan_in = 8'($urandom);
      for (int chain = 0; chain < CHAINS; chain++) history[chain].push_back(scan_in[chain]);
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        bit expected;
        sent = cycle + 1 - lengths[chain];
        if (sent < 0) continue;
        expected = history[chain][sent] ^ ((lengths[chain] + inverters[chain]) % 2 == 1);
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("scan: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared", chain, lengths[chain],
               3 * longest - lengths[chain]);
    end
    if (errors) $display("scan: FAIL %0d bits differ", errors);
    else $display("scan: PASS every chain shifts its pattern to scan_out");
    $finish;
  end

endmodule

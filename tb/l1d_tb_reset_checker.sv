// Reset behavior at the ports
module l1d_tb_reset_checker
  import l1d_tb_pkg::*;
  import l1d_tb_env_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic [PORTS-1:0] req_ready,
  input logic [PORTS-1:0] rsp_valid,
  input logic             l2_req_valid,
  input logic             l2_fill_ready
);

  // The pipeline takes up to three stages and the ready registers one more
  localparam int ACTED = 5;
  localparam int RISE_LIMIT = 10;

  int               low_edges = 0;
  longint           release_edge = -1;
  bit [PORTS:0]     risen = '0;
  int               resets = 0;

  // The test-mode phase of the reset run checks its own reset on scan clock edges
  always @(posedge clk) begin
    if (env.test_mode) begin
      low_edges = 0;
      release_edge = -1;
    end else if (!rst_n) begin
      if (low_edges == 0) begin
        env.board.reset();
        resets++;
      end
      low_edges++;
      release_edge = -1;

      // Check the ports once reset has acted
      if (low_edges >= ACTED) begin
        if (req_ready !== '0)
          env.board.fail($sformatf("request ready %b in reset", req_ready));
        if (l2_fill_ready !== 1'b0)
          env.board.fail("L2 fill ready high in reset");
        if (rsp_valid !== '0)
          env.board.fail($sformatf("response valid %b in reset", rsp_valid));
        if (l2_req_valid !== 1'b0)
          env.board.fail("L2 request valid high in reset");
      end
    end else begin
      if (low_edges >= ACTED) begin
        release_edge = env.cycle;
        risen = '0;
      end
      low_edges = 0;

      // Ready stays low while a pipeline stage holds reset, then rises
      if (release_edge >= 0) begin
        if (env.cycle - release_edge <= 1) begin
          if (req_ready !== '0 || l2_fill_ready !== 1'b0)
            env.board.fail("ready rose before the reset pipeline released");
        end else begin
          risen |= {l2_fill_ready === 1'b1, req_ready};
          if (&risen) begin
            $display("[%0d] ready %0d cycles after reset", env.cycle, env.cycle - release_edge);
            release_edge = -1;
          end else if (env.cycle - release_edge >= RISE_LIMIT) begin
            env.board.fail($sformatf("ready %b not all high %0d cycles after reset", risen, RISE_LIMIT));
            release_edge = -1;
          end
        end
      end
    end
  end

endmodule

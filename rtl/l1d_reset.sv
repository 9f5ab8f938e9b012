// Reset pipeline
module l1d_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       top_rst_n,
  output logic [3:0] bank_rst_n
);

  logic [1:0] stage;

  // Pass reset through two stages, then one final flop per destination
  always_ff @(posedge clk) begin
    stage[0]   <= rst_n;
    stage[1]   <= stage[0];
    top_rst_n  <= stage[1];
    bank_rst_n <= {4{stage[1]}};
  end

endmodule

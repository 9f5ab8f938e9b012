// Reset pipeline
module l1d_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       top_rst_n,
  output logic [3:0] bank_rst_n
);

  logic [1:0] stage;

  // Release through two stages, then one final flop per destination
  // Every stage is reset by the pin, so that one edge with rst_n low puts all units in reset
  // whatever the stages held at power-up. The assertions rely on this. They are written as
  // "1'b1 |=> !rst_n || ...", which skips the first clock edge, and if rst_n is low at that
  // edge, every later edge finds each unit in reset or already reset once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage      <= '0;
      top_rst_n  <= 1'b0;
      bank_rst_n <= '0;
    end else begin
      stage      <= {stage[0], 1'b1};
      top_rst_n  <= stage[1];
      bank_rst_n <= {4{stage[1]}};
    end
  end

endmodule

// SRAM model, 32 words of 46 bits
//
// Read upset, for the testbench only, and off unless its plusargs are given:
//   +fakeram_32x46_upset_match=H  arms it (hex)
//   +fakeram_32x46_upset_mask=M   bits that the match compares (hex, default all)
//   +fakeram_32x46_upset_bit=N    bit that the upset inverts (default 0)
// In each instance, the first read of each row whose stored word W has
// (W & M) == H returns W with bit N inverted; that row's later reads return the
// stored word, which stays as written. Without the plusargs the model reads and
// writes as the macro does.
module fakeram_32x46 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [4:0]  addr_in,
  input      [45:0] wd_in,
  output reg [45:0] rd_out
);

  reg [45:0] mem [0:31];

  reg [45:0] upset_match;
  reg [45:0] upset_mask;
  integer    upset_bit;
  reg [31:0] upset_armed;

  initial begin
    upset_armed = 32'b0;
    upset_match = 46'b0;
    upset_mask  = {46{1'b1}};
    upset_bit   = 0;
    if ($value$plusargs("fakeram_32x46_upset_match=%h", upset_match))
      upset_armed = {32{1'b1}};
    if (!$value$plusargs("fakeram_32x46_upset_mask=%h", upset_mask))
      upset_mask = {46{1'b1}};
    if (!$value$plusargs("fakeram_32x46_upset_bit=%d", upset_bit))
      upset_bit = 0;
  end

  // Write, or read into the output register
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else if (upset_armed[addr_in] && ((mem[addr_in] & upset_mask) == upset_match)) begin
        rd_out               <= mem[addr_in] ^ (46'b1 << upset_bit);
        upset_armed[addr_in] <= 1'b0;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule

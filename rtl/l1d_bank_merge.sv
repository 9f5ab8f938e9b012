// Bank partial store merge
module l1d_bank_merge
  import l1d_pkg::*;
(
  input  logic [DATA_W-1:0] read_data,
  input  logic [DATA_W-1:0] store_data,
  input  logic [MASK_W-1:0] store_mask,
  output logic [DATA_W-1:0] merged
);

  // Take each masked byte from the store
  for (genvar b = 0; b < MASK_W; b++) begin : g_byte
    assign merged[b*8 +: 8] = store_mask[b] ? store_data[b*8 +: 8] : read_data[b*8 +: 8];
  end

endmodule

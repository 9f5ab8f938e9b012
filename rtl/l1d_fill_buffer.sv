// Fill buffer
module l1d_fill_buffer
  import l1d_pkg::*;
(
  input  logic               clk,

  // fill written at the pins
  input  logic               write_enable,
  input  logic [L2_ID_W-1:0] write_id,
  input  logic [DATA_W-1:0]  write_data,

  // read for a response and an install, used in the next cycle
  input  logic               read_enable,
  input  logic [L2_ID_W-1:0] read_id,
  output logic [DATA_W-1:0]  read_data
);

  // Store one 64-bit slice in each RAM
  // The RAM output holds between reads, so the next cycle takes it without a register.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    l1d_fill_ram u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_id),
      .read_data     (read_data[s*SLICE_W +: SLICE_W]),
      .write_enable  (write_enable),
      .write_address (write_id),
      .write_data    (write_data[s*SLICE_W +: SLICE_W])
    );
  end

endmodule

// Fill buffer
module l1d_fill_buffer
  import l1d_pkg::*;
(
  input  logic               clk,

  // fill registered at the pins
  input  logic               write_enable,
  input  logic [L2_ID_W-1:0] write_id,
  input  logic [DATA_W-1:0]  write_data,

  // read for a response and an install, used in the next cycle
  input  logic               read_enable,
  input  logic [L2_ID_W-1:0] read_id,
  output logic [DATA_W-1:0]  read_data
);

  logic [DATA_W-1:0] stored_write;
  logic [DATA_W-1:0] stored_read;

  // Hold the data inverted
  // The fill data register's flops have only an inverted output, which then drives the macros
  // without 256 inverters. The read side chooses among both senses of the data already.
  assign stored_write = ~write_data;
  assign read_data    = ~stored_read;

  // Store one 64-bit slice in each RAM
  // The RAM output holds between reads, so the next cycle takes it without a register.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    l1d_fill_ram u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_id),
      .read_data     (stored_read[s*SLICE_W +: SLICE_W]),
      .write_enable  (write_enable),
      .write_address (write_id),
      .write_data    (stored_write[s*SLICE_W +: SLICE_W])
    );
  end

endmodule

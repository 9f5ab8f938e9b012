// Fill buffer
module l1d_fill_buffer
  import l1d_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,

  // fill input register
  input  logic               fill_accept,
  input  logic [DATA_W-1:0]  fill_data,

  // write of the registered fill
  input  logic               write_enable,
  input  logic [L2_ID_W-1:0] write_id,

  // read and staging
  input  logic               read_enable,
  input  logic [L2_ID_W-1:0] read_id,
  input  logic               stage_enable,
  output logic [DATA_W-1:0]  staged_data
);

  logic              input_clk;
  logic              stage_clk;
  logic [DATA_W-1:0] input_data;
  logic [DATA_W-1:0] read_data;

  // Register the fill data
  l1d_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (fill_accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= fill_data;
  end

  // Store one 64-bit slice in each RAM
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    l1d_fill_ram u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_id),
      .read_data     (read_data[s*SLICE_W +: SLICE_W]),
      .write_enable  (write_enable),
      .write_address (write_id),
      .write_data    (input_data[s*SLICE_W +: SLICE_W])
    );
  end

  // Stage the read data
  l1d_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_data <= read_data;
  end

endmodule

// Fill buffer RAM wrapper
module l1d_fill_ram
  import l1d_pkg::*;
(
  input  logic               clk,
  input  logic               read_enable,
  input  logic [L2_ID_W-1:0] read_address,
  output logic [SLICE_W-1:0] read_data,
  input  logic               write_enable,
  input  logic [L2_ID_W-1:0] write_address,
  input  logic [SLICE_W-1:0] write_data
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({SLICE_W{1'b1}}),
    .rdata_out (read_data)
  );

endmodule

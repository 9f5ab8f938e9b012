// Data RAM wrapper
module l1d_data_ram
  import l1d_pkg::*;
(
  input  logic               clk,
  input  logic               ce,
  input  logic               we,
  input  logic [7:0]         addr,
  input  logic [SLICE_W-1:0] wdata,
  output logic [SLICE_W-1:0] rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

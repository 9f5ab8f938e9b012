// Tag RAM wrapper
module l1d_tag_ram
  import l1d_pkg::*;
(
  input  logic               clk,
  input  logic               ce,
  input  logic               we,
  input  logic [SET_W-1:0]   addr,
  input  logic [ENTRY_W-1:0] wdata,
  output logic [ENTRY_W-1:0] rdata
);

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

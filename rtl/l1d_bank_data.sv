// Bank data array
module l1d_bank_data
  import l1d_pkg::*;
(
  input  logic              clk,

  // C4 access
  input  logic [1:0]        c4_ce,
  input  logic              c4_we,
  input  logic [7:0]        c4_row,
  input  logic [DATA_W-1:0] c4_wdata,

  // C5 write-back and depth mux
  input  logic              c5_writeback,
  input  logic              c5_half,
  input  logic [7:0]        c5_row,
  input  logic [DATA_W-1:0] c5_wdata,
  output logic [DATA_W-1:0] rdata
);

  logic [1:0]        ram_ce;
  logic              ram_we;
  logic [7:0]        ram_row;
  logic [DATA_W-1:0] ram_wdata;
  logic [DATA_W-1:0] half0_rdata;
  logic [DATA_W-1:0] half1_rdata;

  // Give the C5 write-back the array
  // The slot after a partial store holds no C4 access, so the two never meet.
  assign ram_ce[0] = c5_writeback ? !c5_half : c4_ce[0];
  assign ram_ce[1] = c5_writeback ? c5_half : c4_ce[1];
  assign ram_we    = c5_writeback || c4_we;
  assign ram_row   = c5_writeback ? c5_row : c4_row;
  assign ram_wdata = c5_writeback ? c5_wdata : c4_wdata;

  // Half 0
  l1d_data_ram u_ram_h0_s0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (ram_wdata[0*SLICE_W +: SLICE_W]),
    .rdata (half0_rdata[0*SLICE_W +: SLICE_W])
  );

  l1d_data_ram u_ram_h0_s1 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (ram_wdata[1*SLICE_W +: SLICE_W]),
    .rdata (half0_rdata[1*SLICE_W +: SLICE_W])
  );

  l1d_data_ram u_ram_h0_s2 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (ram_wdata[2*SLICE_W +: SLICE_W]),
    .rdata (half0_rdata[2*SLICE_W +: SLICE_W])
  );

  l1d_data_ram u_ram_h0_s3 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (ram_wdata[3*SLICE_W +: SLICE_W]),
    .rdata (half0_rdata[3*SLICE_W +: SLICE_W])
  );

  // Half 1
  l1d_data_ram u_ram_h1_s0 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (ram_wdata[0*SLICE_W +: SLICE_W]),
    .rdata (half1_rdata[0*SLICE_W +: SLICE_W])
  );

  l1d_data_ram u_ram_h1_s1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (ram_wdata[1*SLICE_W +: SLICE_W]),
    .rdata (half1_rdata[1*SLICE_W +: SLICE_W])
  );

  l1d_data_ram u_ram_h1_s2 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (ram_wdata[2*SLICE_W +: SLICE_W]),
    .rdata (half1_rdata[2*SLICE_W +: SLICE_W])
  );

  l1d_data_ram u_ram_h1_s3 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (ram_wdata[3*SLICE_W +: SLICE_W]),
    .rdata (half1_rdata[3*SLICE_W +: SLICE_W])
  );

  // Select the half that was read
  assign rdata = c5_half ? half1_rdata : half0_rdata;

endmodule

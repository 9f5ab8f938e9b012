// Bank event register
module l1d_bank_event
  import l1d_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                c5_event,
  input  logic [1:0]          c5_kind,
  input  logic [1:0]          c5_port,
  input  logic [RTAG_W-1:0]   c5_tag,
  input  logic [TAG_W-1:0]    c5_vtag,
  input  logic [SET_W-1:0]    c5_set,
  input  logic [SECTOR_W-1:0] c5_sector,
  input  logic [WAY_W-1:0]    c5_way,
  input  logic [NUMBER_W-1:0] c5_number,
  input  logic                c5_primary,
  input  logic [ALLOC_W-1:0]  c5_alloc,
  output logic                mem_valid,
  output logic [1:0]          mem_kind,
  output logic [1:0]          mem_port,
  output logic [RTAG_W-1:0]   mem_tag,
  output logic [TAG_W-1:0]    mem_vtag,
  output logic [SET_W-1:0]    mem_set,
  output logic [SECTOR_W-1:0] mem_sector,
  output logic [WAY_W-1:0]    mem_way,
  output logic [NUMBER_W-1:0] mem_number,
  output logic                mem_primary,
  output logic [ALLOC_W-1:0]  mem_alloc
);

  // Register the event valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
    end else begin
      mem_valid <= c5_event;
    end
  end

  // Register the event fields
  always_ff @(posedge clk) begin
    mem_kind    <= c5_kind;
    mem_port    <= c5_port;
    mem_tag     <= c5_tag;
    mem_vtag    <= c5_vtag;
    mem_set     <= c5_set;
    mem_sector  <= c5_sector;
    mem_way     <= c5_way;
    mem_number  <= c5_number;
    mem_primary <= c5_primary;
    mem_alloc   <= c5_alloc;
  end

endmodule

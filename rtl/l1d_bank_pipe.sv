// Bank C4 and C5 pipeline registers
module l1d_bank_pipe
  import l1d_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // C3 operation
  input  logic                c3_load,
  input  logic                c3_store,
  input  logic                c3_install,
  input  logic                c3_sweep,
  input  logic                c3_inv,
  input  logic [1:0]          c3_port,
  input  logic [RTAG_W-1:0]   c3_tag,
  input  logic [TAG_W-1:0]    c3_vtag,
  input  logic [SET_W-1:0]    c3_set,
  input  logic [SECTOR_W-1:0] c3_sector,
  input  logic [NUMBER_W-1:0] c3_number,
  input  logic [WAY_W-1:0]    c3_way,
  input  logic [1:0]          c3_perm,
  input  logic                c3_drop,
  input  logic                c3_primary,
  input  logic [ALLOC_W-1:0]  c3_alloc,
  input  logic [DATA_W-1:0]   c3_data,
  input  logic [MASK_W-1:0]   c3_mask,
  input  logic                c3_full,

  // C4 operation
  output logic                c4_load,
  output logic                c4_store,
  output logic                c4_install,
  output logic                c4_sweep,
  output logic                c4_inv,
  output logic [TAG_W-1:0]    c4_vtag,
  output logic [SET_W-1:0]    c4_set,
  output logic [SECTOR_W-1:0] c4_sector,
  output logic [NUMBER_W-1:0] c4_number,
  output logic [WAY_W-1:0]    c4_way,
  output logic [1:0]          c4_perm,
  output logic                c4_drop,
  output logic                c4_primary,
  output logic [ALLOC_W-1:0]  c4_alloc,
  output logic [DATA_W-1:0]   c4_data,
  output logic [MASK_W-1:0]   c4_mask,
  output logic                c4_full,

  // C4 outcome
  input  logic                next_response,
  input  logic                next_fault,
  input  logic                next_event,
  input  logic [1:0]          next_kind,
  input  logic [WAY_W-1:0]    next_event_way,
  input  logic                next_primary,
  input  logic [ALLOC_W-1:0]  next_event_alloc,
  input  logic                next_writeback,
  input  logic [WAY_W-1:0]    next_access_way,

  // C5 operation
  output logic                c5_response,
  output logic                c5_event,
  output logic                c5_writeback,
  output logic                c5_fault,
  output logic [1:0]          c5_kind,
  output logic [WAY_W-1:0]    c5_event_way,
  output logic                c5_primary,
  output logic [ALLOC_W-1:0]  c5_event_alloc,
  output logic [WAY_W-1:0]    c5_access_way,
  output logic [1:0]          c5_port,
  output logic [RTAG_W-1:0]   c5_tag,
  output logic [TAG_W-1:0]    c5_vtag,
  output logic [SET_W-1:0]    c5_set,
  output logic [SECTOR_W-1:0] c5_sector,
  output logic [NUMBER_W-1:0] c5_number
);

  logic [1:0]        c4_port;
  logic [RTAG_W-1:0] c4_tag;
  logic              c4_fields_clk;
  logic              c4_data_clk;
  logic              c5_fields_clk;

  // Advance the operation kind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_load      <= 1'b0;
      c4_store     <= 1'b0;
      c4_install   <= 1'b0;
      c4_sweep     <= 1'b0;
      c4_inv       <= 1'b0;
      c5_response  <= 1'b0;
      c5_event     <= 1'b0;
      c5_writeback <= 1'b0;
    end else begin
      c4_load      <= c3_load;
      c4_store     <= c3_store;
      c4_install   <= c3_install;
      c4_sweep     <= c3_sweep;
      c4_inv       <= c3_inv;
      c5_response  <= next_response;
      c5_event     <= next_event;
      c5_writeback <= next_writeback;
    end
  end

  // Register the C4 fields
  l1d_clock_gate u_c4_fields_gate (
    .clk       (clk),
    .enable    (c3_load || c3_store || c3_install || c3_sweep),
    .scan_en   (scan_en),
    .gated_clk (c4_fields_clk)
  );

  always_ff @(posedge c4_fields_clk) begin
    c4_port    <= c3_port;
    c4_tag     <= c3_tag;
    c4_vtag    <= c3_vtag;
    c4_set     <= c3_set;
    c4_sector  <= c3_sector;
    c4_number  <= c3_number;
    c4_way     <= c3_way;
    c4_perm    <= c3_perm;
    c4_drop    <= c3_drop;
    c4_primary <= c3_primary;
    c4_alloc   <= c3_alloc;
  end

  // Register the C4 data
  // A partial store merges in C5 from this register. The top leaves the slot
  // after a partial store empty, so no store or install reloads it in time.
  l1d_clock_gate u_c4_data_gate (
    .clk       (clk),
    .enable    (c3_store || c3_install),
    .scan_en   (scan_en),
    .gated_clk (c4_data_clk)
  );

  always_ff @(posedge c4_data_clk) begin
    c4_data <= c3_data;
    c4_mask <= c3_mask;
    c4_full <= c3_full;
  end

  // Register the C5 fields
  l1d_clock_gate u_c5_fields_gate (
    .clk       (clk),
    .enable    (c4_load || c4_store),
    .scan_en   (scan_en),
    .gated_clk (c5_fields_clk)
  );

  always_ff @(posedge c5_fields_clk) begin
    c5_fault       <= next_fault;
    c5_kind        <= next_kind;
    c5_event_way   <= next_event_way;
    c5_primary     <= next_primary;
    c5_event_alloc <= next_event_alloc;
    c5_access_way  <= next_access_way;
    c5_port        <= c4_port;
    c5_tag         <= c4_tag;
    c5_vtag        <= c4_vtag;
    c5_set         <= c4_set;
    c5_sector      <= c4_sector;
    c5_number      <= c4_number;
  end

endmodule

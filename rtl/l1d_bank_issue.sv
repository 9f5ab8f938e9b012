// Bank issue mux and input register
module l1d_bank_issue
  import l1d_pkg::*;
#(
  parameter int ENTRY_BITS = 55
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // port buses and queue heads
  input  logic [PORTS*ENTRY_BITS-1:0] bus_entry,
  input  logic [PORTS*ENTRY_BITS-1:0] head_entry,
  input  logic                        req_issue,
  input  logic [1:0]                  req_issue_port,
  input  logic                        req_issue_bypass,
  output logic [PORTS-1:0]            queue_pop,

  // install bus
  input  logic                        wr_install,
  input  logic [DATA_W-1:0]           wr_data,
  input  logic [MASK_W-1:0]           wr_mask,
  input  logic [SET_W-1:0]            wr_set,
  input  logic [WAY_W-1:0]            wr_way,
  input  logic [SECTOR_W-1:0]         wr_sector,
  input  logic [1:0]                  wr_perm,
  input  logic                        wr_drop,
  input  logic                        wr_primary,
  input  logic [ALLOC_W-1:0]          wr_alloc,

  // sweep step and invalidate
  input  logic                        sweep_step,
  input  logic [SET_W-1:0]            sweep_set,
  input  logic [NUMBER_W-1:0]         sweep_number,
  input  logic                        inv_all,

  // C3 operation
  output logic                        c3_load,
  output logic                        c3_store,
  output logic                        c3_install,
  output logic                        c3_sweep,
  output logic                        c3_inv,
  output logic [1:0]                  c3_port,
  output logic [RTAG_W-1:0]           c3_tag,
  output logic [TAG_W-1:0]            c3_vtag,
  output logic [SET_W-1:0]            c3_set,
  output logic [SECTOR_W-1:0]         c3_sector,
  output logic [NUMBER_W-1:0]         c3_number,
  output logic [WAY_W-1:0]            c3_way,
  output logic [1:0]                  c3_perm,
  output logic                        c3_drop,
  output logic                        c3_primary,
  output logic [ALLOC_W-1:0]          c3_alloc,
  output logic [DATA_W-1:0]           c3_data,
  output logic [MASK_W-1:0]           c3_mask,
  output logic                        c3_full
);

  logic [ENTRY_BITS-1:0] bus_pick;
  logic [ENTRY_BITS-1:0] head_pick;
  logic [ENTRY_BITS-1:0] request;
  logic                  request_store;
  logic [RTAG_W-1:0]     request_tag;
  logic [TAG_W-1:0]      request_vtag;
  logic [SET_W-1:0]      request_set;
  logic [SECTOR_W-1:0]   request_sector;
  logic [NUMBER_W-1:0]   request_number;
  logic                  issue_store;
  logic                  fields_load;
  logic                  data_load;
  logic                  fields_clk;
  logic                  data_clk;

  // Pick the granted port's request
  assign bus_pick  = bus_entry[req_issue_port*ENTRY_BITS +: ENTRY_BITS];
  assign head_pick = head_entry[req_issue_port*ENTRY_BITS +: ENTRY_BITS];
  assign request   = req_issue_bypass ? bus_pick : head_pick;

  assign {request_store, request_tag, request_vtag, request_set, request_sector, request_number} = request;
  assign issue_store = req_issue && request_store;

  // Pop the head unless the bus was taken
  for (genvar p = 0; p < PORTS; p++) begin : g_pop
    assign queue_pop[p] = req_issue && !req_issue_bypass && (req_issue_port == 2'(p));
  end

  // Register the operation kind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_load    <= 1'b0;
      c3_store   <= 1'b0;
      c3_install <= 1'b0;
      c3_sweep   <= 1'b0;
      c3_inv     <= 1'b0;
    end else begin
      c3_load    <= req_issue && !request_store;
      c3_store   <= issue_store;
      c3_install <= wr_install;
      c3_sweep   <= sweep_step;
      c3_inv     <= inv_all;
    end
  end

  // Register the address fields
  assign fields_load = req_issue || wr_install || sweep_step;

  l1d_clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (fields_load),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    c3_port    <= req_issue_port;
    c3_tag     <= request_tag;
    c3_vtag    <= request_vtag;
    c3_set     <= wr_install ? wr_set : (sweep_step ? sweep_set : request_set);
    c3_sector  <= wr_install ? wr_sector : request_sector;
    c3_number  <= sweep_step ? sweep_number : request_number;
    c3_way     <= wr_way;
    c3_perm    <= wr_perm;
    c3_drop    <= wr_drop;
    c3_primary <= wr_primary;
    c3_alloc   <= wr_alloc;
  end

  // Register store and fill data
  assign data_load = issue_store || wr_install;

  l1d_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    c3_data <= wr_data;
    c3_mask <= wr_mask;
    c3_full <= &wr_mask;
  end

endmodule

// L1D bank partition
module l1d_bank
  import l1d_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  // Scan chains are stitched in layout, so the RTL leaves scan_in unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */

  // port request buses
  input  logic [PORTS-1:0]          req_enq,
  input  logic [PORTS-1:0]          req_store,
  input  logic [PORTS*RTAG_W-1:0]   req_tag,
  input  logic [PORTS*TAG_W-1:0]    req_vtag,
  input  logic [PORTS*SET_W-1:0]    req_set,
  input  logic [PORTS*SECTOR_W-1:0] req_sector,
  input  logic [PORTS*NUMBER_W-1:0] req_number,

  // bank command
  input  logic                      req_issue,
  input  logic [1:0]                req_issue_port,
  input  logic                      req_issue_bypass,

  // write data and install bus
  input  logic                      wr_install,
  input  logic [DATA_W-1:0]         wr_data,
  input  logic [MASK_W-1:0]         wr_mask,
  input  logic [SET_W-1:0]          wr_set,
  input  logic [WAY_W-1:0]          wr_way,
  input  logic [SECTOR_W-1:0]       wr_sector,
  input  logic [1:0]                wr_perm,
  input  logic                      wr_drop,
  input  logic                      wr_primary,
  input  logic [ALLOC_W-1:0]        wr_alloc,

  // sweep and invalidate
  input  logic                      sweep_start,
  input  logic [NUMBER_W-1:0]       sweep_number,
  input  logic                      sweep_force,
  input  logic                      inv_all,

  // load hit response
  output logic                      rsp_valid,
  output logic [1:0]                rsp_port,
  output logic [RTAG_W-1:0]         rsp_tag,
  output logic [DATA_W-1:0]         rsp_data,
  output logic [1:0]                rsp_status,

  // event to L2
  output logic                      mem_valid,
  output logic [1:0]                mem_kind,
  output logic [1:0]                mem_port,
  output logic [RTAG_W-1:0]         mem_tag,
  output logic [TAG_W-1:0]          mem_vtag,
  output logic [SET_W-1:0]          mem_set,
  output logic [SECTOR_W-1:0]       mem_sector,
  output logic [WAY_W-1:0]          mem_way,
  output logic [NUMBER_W-1:0]       mem_number,
  output logic                      mem_primary,
  output logic [ALLOC_W-1:0]        mem_alloc,

  output logic                      sweep_done,
  output logic [7:0]                scan_out
);

  // queue entry: store, tag, vtag, set, sector, number
  localparam int ENTRY_BITS = 1 + RTAG_W + TAG_W + SET_W + SECTOR_W + NUMBER_W;

  logic [PORTS*ENTRY_BITS-1:0] bus_entry;
  logic [PORTS*ENTRY_BITS-1:0] head_entry;
  logic [PORTS-1:0]            queue_pop;

  logic                        sweep_step;
  logic [SET_W-1:0]            sweep_set;
  logic [NUMBER_W-1:0]         sweep_step_number;

  logic                        c3_load;
  logic                        c3_store;
  logic                        c3_install;
  logic                        c3_sweep;
  logic                        c3_inv;
  logic [1:0]                  c3_port;
  logic [RTAG_W-1:0]           c3_tag;
  logic [TAG_W-1:0]            c3_vtag;
  logic [SET_W-1:0]            c3_set;
  logic [SECTOR_W-1:0]         c3_sector;
  logic [NUMBER_W-1:0]         c3_number;
  logic [WAY_W-1:0]            c3_way;
  logic [1:0]                  c3_perm;
  logic                        c3_drop;
  logic                        c3_primary;
  logic [ALLOC_W-1:0]          c3_alloc;
  logic [DATA_W-1:0]           c3_data;
  logic [MASK_W-1:0]           c3_mask;
  logic                        c3_full;

  logic                        c4_load;
  logic                        c4_store;
  logic                        c4_install;
  logic                        c4_sweep;
  logic                        c4_inv;
  logic [TAG_W-1:0]            c4_vtag;
  logic [SET_W-1:0]            c4_set;
  logic [SECTOR_W-1:0]         c4_sector;
  logic [NUMBER_W-1:0]         c4_number;
  logic [WAY_W-1:0]            c4_way;
  logic [1:0]                  c4_perm;
  logic                        c4_drop;
  logic                        c4_primary;
  logic [ALLOC_W-1:0]          c4_alloc;
  logic [DATA_W-1:0]           c4_data;
  logic [MASK_W-1:0]           c4_mask;
  logic                        c4_full;

  logic [WAYS*ENTRY_W-1:0]     tag_entry;
  logic [WAYS-1:0]             hit;
  logic [WAYS*2-1:0]           way_perm;
  logic [WAYS-1:0]             parity_bad;
  logic [WAYS-1:0]             number_match;
  logic                        alloc_found;
  logic [ALLOC_W-1:0]          alloc_index;
  logic                        alloc_load;
  logic [WAY_W-1:0]            alloc_load_way;
  logic                        alloc_free;
  logic [ALLOC_W-1:0]          alloc_free_index;
  logic [TAG_W-1:0]            install_tag;
  logic [NUMBER_W-1:0]         install_number;
  logic                        perm_write;
  logic [WAY_W-1:0]            perm_way;
  logic [1:0]                  perm_value;

  logic [WAYS*SECTORS-1:0]     valid_row;
  logic [WAYS*SECTORS-1:0]     pending_row;
  logic [WAYS*SECTORS-1:0]     poison_row;
  logic [2:0]                  plru_row;
  logic [WAYS-1:0]             way_active;
  logic                        row_write;
  logic [WAYS*SECTORS-1:0]     valid_next;
  logic [WAYS*SECTORS-1:0]     pending_next;
  logic [WAYS*SECTORS-1:0]     poison_next;
  logic [2:0]                  plru_next;

  logic [1:0]                  data_ce;
  logic                        data_we;
  logic [7:0]                  data_row;
  logic [DATA_W-1:0]           read_data;
  logic [DATA_W-1:0]           merged_data;

  logic                        next_response;
  logic                        next_fault;
  logic                        next_event;
  logic [1:0]                  next_kind;
  logic [WAY_W-1:0]            next_event_way;
  logic                        next_primary;
  logic [ALLOC_W-1:0]          next_event_alloc;
  logic                        next_writeback;
  logic [WAY_W-1:0]            next_access_way;

  logic                        c5_response;
  logic                        c5_event;
  logic                        c5_writeback;
  logic                        c5_fault;
  logic [1:0]                  c5_kind;
  logic [WAY_W-1:0]            c5_event_way;
  logic                        c5_primary;
  logic [ALLOC_W-1:0]          c5_event_alloc;
  logic [WAY_W-1:0]            c5_access_way;
  logic [1:0]                  c5_port;
  logic [RTAG_W-1:0]           c5_tag;
  logic [TAG_W-1:0]            c5_vtag;
  logic [SET_W-1:0]            c5_set;
  logic [SECTOR_W-1:0]         c5_sector;
  logic [NUMBER_W-1:0]         c5_number;

  assign scan_out = '0;

  // Request queues
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign bus_entry[p*ENTRY_BITS +: ENTRY_BITS] = {
      req_store[p],
      req_tag[p*RTAG_W +: RTAG_W],
      req_vtag[p*TAG_W +: TAG_W],
      req_set[p*SET_W +: SET_W],
      req_sector[p*SECTOR_W +: SECTOR_W],
      req_number[p*NUMBER_W +: NUMBER_W]
    };

    l1d_bank_queue #(
      .DEPTH (QUEUE_DEPTH),
      .WIDTH (ENTRY_BITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (req_enq[p]),
      .push_data (bus_entry[p*ENTRY_BITS +: ENTRY_BITS]),
      .pop       (queue_pop[p]),
      .head      (head_entry[p*ENTRY_BITS +: ENTRY_BITS])
    );
  end

  // Sweep engine
  l1d_bank_sweep u_sweep (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep_start  (sweep_start),
    .sweep_number (sweep_number),
    .sweep_force  (sweep_force),
    .slot_busy    (req_issue || wr_install || inv_all),
    .step         (sweep_step),
    .step_set     (sweep_set),
    .step_number  (sweep_step_number),
    .sweep_done   (sweep_done)
  );

  // Issue mux and bank input register
  l1d_bank_issue #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bus_entry        (bus_entry),
    .head_entry       (head_entry),
    .req_issue        (req_issue),
    .req_issue_port   (req_issue_port),
    .req_issue_bypass (req_issue_bypass),
    .queue_pop        (queue_pop),
    .wr_install       (wr_install),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .wr_set           (wr_set),
    .wr_way           (wr_way),
    .wr_sector        (wr_sector),
    .wr_perm          (wr_perm),
    .wr_drop          (wr_drop),
    .wr_primary       (wr_primary),
    .wr_alloc         (wr_alloc),
    .sweep_step       (sweep_step),
    .sweep_set        (sweep_set),
    .sweep_number     (sweep_step_number),
    .inv_all          (inv_all),
    .c3_load          (c3_load),
    .c3_store         (c3_store),
    .c3_install       (c3_install),
    .c3_sweep         (c3_sweep),
    .c3_inv           (c3_inv),
    .c3_port          (c3_port),
    .c3_tag           (c3_tag),
    .c3_vtag          (c3_vtag),
    .c3_set           (c3_set),
    .c3_sector        (c3_sector),
    .c3_number        (c3_number),
    .c3_way           (c3_way),
    .c3_perm          (c3_perm),
    .c3_drop          (c3_drop),
    .c3_primary       (c3_primary),
    .c3_alloc         (c3_alloc),
    .c3_data          (c3_data),
    .c3_mask          (c3_mask),
    .c3_full          (c3_full)
  );

  // Tag array
  // Write the tag entry on primary fills only, with the tag and number of the
  // fill's allocation register. A sector fill into a way whose entry went bad
  // must not revive it: the way may already have been allocated again for the same tag.
  l1d_bank_tags u_tags (
    .clk            (clk),
    .c3_read        (c3_load || c3_store || c3_sweep),
    .c3_install     (c3_install && c3_primary),
    .c3_set         (c3_set),
    .c3_way         (c3_way),
    .install_tag    (install_tag),
    .install_number (install_number),
    .c3_perm        (c3_perm),
    .entry          (tag_entry)
  );

  // Pipeline registers
  l1d_bank_pipe u_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .c3_load          (c3_load),
    .c3_store         (c3_store),
    .c3_install       (c3_install),
    .c3_sweep         (c3_sweep),
    .c3_inv           (c3_inv),
    .c3_port          (c3_port),
    .c3_tag           (c3_tag),
    .c3_vtag          (c3_vtag),
    .c3_set           (c3_set),
    .c3_sector        (c3_sector),
    .c3_number        (c3_number),
    .c3_way           (c3_way),
    .c3_perm          (c3_perm),
    .c3_drop          (c3_drop),
    .c3_primary       (c3_primary),
    .c3_alloc         (c3_alloc),
    .c3_data          (c3_data),
    .c3_mask          (c3_mask),
    .c3_full          (c3_full),
    .c4_load          (c4_load),
    .c4_store         (c4_store),
    .c4_install       (c4_install),
    .c4_sweep         (c4_sweep),
    .c4_inv           (c4_inv),
    .c4_vtag          (c4_vtag),
    .c4_set           (c4_set),
    .c4_sector        (c4_sector),
    .c4_number        (c4_number),
    .c4_way           (c4_way),
    .c4_perm          (c4_perm),
    .c4_drop          (c4_drop),
    .c4_primary       (c4_primary),
    .c4_alloc         (c4_alloc),
    .c4_data          (c4_data),
    .c4_mask          (c4_mask),
    .c4_full          (c4_full),
    .next_response    (next_response),
    .next_fault       (next_fault),
    .next_event       (next_event),
    .next_kind        (next_kind),
    .next_event_way   (next_event_way),
    .next_primary     (next_primary),
    .next_event_alloc (next_event_alloc),
    .next_writeback   (next_writeback),
    .next_access_way  (next_access_way),
    .c5_response      (c5_response),
    .c5_event         (c5_event),
    .c5_writeback     (c5_writeback),
    .c5_fault         (c5_fault),
    .c5_kind          (c5_kind),
    .c5_event_way     (c5_event_way),
    .c5_primary       (c5_primary),
    .c5_event_alloc   (c5_event_alloc),
    .c5_access_way    (c5_access_way),
    .c5_port          (c5_port),
    .c5_tag           (c5_tag),
    .c5_vtag          (c5_vtag),
    .c5_set           (c5_set),
    .c5_sector        (c5_sector),
    .c5_number        (c5_number)
  );

  // Tag compare and allocation registers
  l1d_bank_lookup u_lookup (
    .clk              (clk),
    .rst_n            (rst_n),
    .c4_compare       (c4_load || c4_store),
    .c4_read          (c4_load || c4_store || c4_sweep),
    .c4_vtag          (c4_vtag),
    .c4_set           (c4_set),
    .c4_number        (c4_number),
    .c3_fill_primary  (c3_install && c3_primary),
    .c3_alloc         (c3_alloc),
    .install_tag      (install_tag),
    .install_number   (install_number),
    .entry            (tag_entry),
    .way_active       (way_active),
    .hit              (hit),
    .way_perm         (way_perm),
    .parity_bad       (parity_bad),
    .number_match     (number_match),
    .alloc_found      (alloc_found),
    .alloc_index      (alloc_index),
    .alloc_load       (alloc_load),
    .alloc_load_way   (alloc_load_way),
    .alloc_free       (alloc_free),
    .alloc_free_index (alloc_free_index),
    .perm_write       (perm_write),
    .perm_way         (perm_way),
    .perm_value       (perm_value)
  );

  // Line state
  l1d_bank_state u_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_set     (c3_set),
    .valid_row    (valid_row),
    .pending_row  (pending_row),
    .poison_row   (poison_row),
    .plru_row     (plru_row),
    .write_set    (c4_set),
    .row_write    (row_write),
    .valid_next   (valid_next),
    .pending_next (pending_next),
    .poison_next  (poison_next),
    .plru_next    (plru_next),
    .inv_all      (c4_inv)
  );

  // C4 decision
  l1d_bank_control u_control (
    .c4_load          (c4_load),
    .c4_store         (c4_store),
    .c4_install       (c4_install),
    .c4_sweep         (c4_sweep),
    .c4_set           (c4_set),
    .c4_sector        (c4_sector),
    .c4_way           (c4_way),
    .c4_perm          (c4_perm),
    .c4_drop          (c4_drop),
    .c4_primary       (c4_primary),
    .c4_alloc         (c4_alloc),
    .c4_full          (c4_full),
    .hit              (hit),
    .way_perm         (way_perm),
    .parity_bad       (parity_bad),
    .number_match     (number_match),
    .alloc_found      (alloc_found),
    .alloc_index      (alloc_index),
    .valid_row        (valid_row),
    .pending_row      (pending_row),
    .poison_row       (poison_row),
    .plru_row         (plru_row),
    .way_active       (way_active),
    .row_write        (row_write),
    .valid_next       (valid_next),
    .pending_next     (pending_next),
    .poison_next      (poison_next),
    .plru_next        (plru_next),
    .alloc_load       (alloc_load),
    .alloc_load_way   (alloc_load_way),
    .alloc_free       (alloc_free),
    .alloc_free_index (alloc_free_index),
    .perm_write       (perm_write),
    .perm_way         (perm_way),
    .perm_value       (perm_value),
    .data_ce          (data_ce),
    .data_we          (data_we),
    .data_row         (data_row),
    .next_response    (next_response),
    .next_fault       (next_fault),
    .next_event       (next_event),
    .next_kind        (next_kind),
    .next_event_way   (next_event_way),
    .next_primary     (next_primary),
    .next_event_alloc (next_event_alloc),
    .next_writeback   (next_writeback),
    .next_access_way  (next_access_way)
  );

  // Data array
  l1d_bank_data u_data (
    .clk          (clk),
    .c4_ce        (data_ce),
    .c4_we        (data_we),
    .c4_row       (data_row),
    .c4_wdata     (c4_data),
    .c5_writeback (c5_writeback),
    .c5_half      (c5_access_way[1]),
    .c5_row       ({c5_set, c5_access_way[0], c5_sector}),
    .c5_wdata     (merged_data),
    .rdata        (read_data)
  );

  // Partial store merge
  l1d_bank_merge u_merge (
    .read_data  (read_data),
    .store_data (c4_data),
    .store_mask (c4_mask),
    .merged     (merged_data)
  );

  // Response register
  l1d_bank_response u_response (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .c5_response (c5_response),
    .c5_fault    (c5_fault),
    .c5_port     (c5_port),
    .c5_tag      (c5_tag),
    .read_data   (read_data),
    .rsp_valid   (rsp_valid),
    .rsp_port    (rsp_port),
    .rsp_tag     (rsp_tag),
    .rsp_data    (rsp_data),
    .rsp_status  (rsp_status)
  );

  // Event register
  l1d_bank_event u_event (
    .clk         (clk),
    .rst_n       (rst_n),
    .c5_event    (c5_event),
    .c5_kind     (c5_kind),
    .c5_port     (c5_port),
    .c5_tag      (c5_tag),
    .c5_vtag     (c5_vtag),
    .c5_set      (c5_set),
    .c5_sector   (c5_sector),
    .c5_way      (c5_event_way),
    .c5_number   (c5_number),
    .c5_primary  (c5_primary),
    .c5_alloc    (c5_event_alloc),
    .mem_valid   (mem_valid),
    .mem_kind    (mem_kind),
    .mem_port    (mem_port),
    .mem_tag     (mem_tag),
    .mem_vtag    (mem_vtag),
    .mem_set     (mem_set),
    .mem_sector  (mem_sector),
    .mem_way     (mem_way),
    .mem_number  (mem_number),
    .mem_primary (mem_primary),
    .mem_alloc   (mem_alloc)
  );

  // Check one operation a slot
  assert property (@(posedge clk) 1'b1 |=>
                   !rst_n || ((int'(req_issue) + int'(wr_install) + int'(sweep_force) + int'(inv_all)) <= 1));

  // Check that the slot after a partial store is empty
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(c5_writeback && (c4_load || c4_store || c4_install)));

endmodule

// L1 data cache top
module l1d
  import l1d_pkg::*;
(
  // clock, reset and scan
  input  logic          clk,
  input  logic          scan_clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  // The top's own chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]   scan_out,

  // load/store requests
  input  logic          req0_valid,
  output logic          req0_ready,
  input  logic [1:0]    req0_op,
  input  logic [48:0]   req0_vaddr,
  input  logic [15:0]   req0_gid,
  input  logic [255:0]  req0_wdata,
  input  logic [31:0]   req0_wmask,
  input  logic [7:0]    req0_tag,
  input  logic          req1_valid,
  output logic          req1_ready,
  input  logic [1:0]    req1_op,
  input  logic [48:0]   req1_vaddr,
  input  logic [15:0]   req1_gid,
  input  logic [255:0]  req1_wdata,
  input  logic [31:0]   req1_wmask,
  input  logic [7:0]    req1_tag,
  input  logic          req2_valid,
  output logic          req2_ready,
  input  logic [1:0]    req2_op,
  input  logic [48:0]   req2_vaddr,
  input  logic [15:0]   req2_gid,
  input  logic [255:0]  req2_wdata,
  input  logic [31:0]   req2_wmask,
  input  logic [7:0]    req2_tag,
  input  logic          req3_valid,
  output logic          req3_ready,
  input  logic [1:0]    req3_op,
  input  logic [48:0]   req3_vaddr,
  input  logic [15:0]   req3_gid,
  input  logic [255:0]  req3_wdata,
  input  logic [31:0]   req3_wmask,
  input  logic [7:0]    req3_tag,

  // load/store responses
  output logic          rsp0_valid,
  output logic [255:0]  rsp0_data,
  output logic [7:0]    rsp0_tag,
  output logic [1:0]    rsp0_status,
  output logic          rsp1_valid,
  output logic [255:0]  rsp1_data,
  output logic [7:0]    rsp1_tag,
  output logic [1:0]    rsp1_status,
  output logic          rsp2_valid,
  output logic [255:0]  rsp2_data,
  output logic [7:0]    rsp2_tag,
  output logic [1:0]    rsp2_status,
  output logic          rsp3_valid,
  output logic [255:0]  rsp3_data,
  output logic [7:0]    rsp3_tag,
  output logic [1:0]    rsp3_status,

  // L2 requests
  output logic          l2_req_valid,
  input  logic          l2_req_ready,
  output logic          l2_req_op,
  output logic [43:0]   l2_req_addr,
  output logic [15:0]   l2_req_gid,
  output logic [5:0]    l2_req_id,
  output logic [255:0]  l2_req_wdata,
  output logic [31:0]   l2_req_wmask,

  // L2 fills
  input  logic          l2_fill_valid,
  output logic          l2_fill_ready,
  input  logic [5:0]    l2_fill_id,
  input  logic [255:0]  l2_fill_data,
  input  logic [1:0]    l2_fill_perm,
  input  logic          l2_fill_err
);

  localparam int EVENT_DEPTH = 6;
  localparam int SLOTS       = 8;
  localparam int SLOT_W      = 3;
  localparam int ACKS        = 8;
  localparam int ACK_W       = 3;
  localparam int DEC_SOURCES = PORTS + 1;
  localparam int VADDR_W     = ADDR_W - 5;

  // clock and reset
  logic                         clk_root;
  logic                         top_rst_n;
  logic [BANKS-1:0]             bank_rst_n;

  // port pins and heads
  logic [PORTS-1:0]             pin_valid;
  logic [PORTS-1:0]             pin_ready;
  logic [PORTS*2-1:0]           pin_op;
  // Address bits 4:2 are not used, and 1:0 only on port 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORTS*ADDR_W-1:0]      pin_vaddr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PORTS*GID_W-1:0]       pin_gid;
  logic [PORTS*DATA_W-1:0]      pin_wdata;
  logic [PORTS*MASK_W-1:0]      pin_wmask;
  logic [PORTS*RTAG_W-1:0]      pin_tag;
  logic [PORTS-1:0]             head_valid;
  logic [PORTS*2-1:0]           head_op;
  logic [PORTS*VADDR_W-1:0]     head_vaddr;
  // Only port 0 carries control packets
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORTS*2-1:0]           head_command;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PORTS*GID_W-1:0]       head_gid;
  // Only port 0 carries control packets
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORTS*4-1:0]           head_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PORTS-1:0]             pin_partial;
  logic [PORTS-1:0]             head_partial;
  logic [PORTS-1:0]             push_store;
  logic [PORTS-1:0]             slot_room;
  logic [PORTS-1:0]             held_slot;
  logic [PORTS*RTAG_W-1:0]      head_tag;
  logic [PORTS-1:0]             head_needs_number;
  logic [PORTS-1:0]             leave;
  logic [PORTS-1:0]             control_pop;

  // context table
  logic [PORTS*CONTEXTS-1:0]    head_match;
  logic [CONTEXTS*GID_W-1:0]    table_gid;
  logic                         refresh;
  logic [NUMBER_W-1:0]          refresh_number;
  logic [GID_W-1:0]             refresh_gid;
  logic [PORTS-1:0]             translated;
  logic                         control_mapped;
  logic [PORTS*NUMBER_W-1:0]    number;
  logic [DEC_SOURCES-1:0]       dec_valid;
  logic [DEC_SOURCES*NUMBER_W-1:0] dec_number;
  logic                         inv_space_request;
  logic [NUMBER_W-1:0]          inv_space_number;
  logic                         inv_space_done;
  logic                         sweep_request;
  logic [NUMBER_W-1:0]          sweep_request_number;
  logic                         sweep_complete;
  logic                         context_busy;
  logic                         recycle_starting;
  logic                         control_busy;
  logic [NUMBER_W-1:0]          gid_number;
  logic [GID_W-1:0]             gid_value;

  // request scheduler
  logic [PORTS-1:0]             block_load;
  logic [BANKS*4-1:0]           event_count;
  logic                         inv_all_request;
  logic                         inv_all_issued;
  logic [BANKS-1:0]             force_request;
  logic [BANKS-1:0]             force_issued;
  logic [BANKS-1:0]             slot_busy;
  logic [PORTS-1:0]             load_grant;
  logic [PORTS*2-1:0]           load_bank;
  logic [BANKS-1:0]             event_pop;
  logic                         flush_start;
  logic                         flush_done;
  logic [PORTS-1:0]             store_take;
  logic                         store_issue;
  logic [1:0]                   store_issue_bank;
  logic [SLOT_W-1:0]            store_issue_slot;
  logic [ACK_W-1:0]             store_issue_ack;
  logic [DATA_W-1:0]            store_issue_data;
  logic [MASK_W-1:0]            store_issue_mask;

  // port request buses and bank commands
  logic [PORTS-1:0]             bus_store;
  logic [PORTS*RTAG_W-1:0]      bus_tag;
  logic [PORTS*TAG_W-1:0]       bus_vtag;
  logic [PORTS*SET_W-1:0]       bus_set;
  logic [PORTS*SECTOR_W-1:0]    bus_sector;
  logic [PORTS*NUMBER_W-1:0]    bus_number;
  logic [BANKS*PORTS-1:0]       cmd_enq;
  logic [BANKS-1:0]             cmd_issue;
  logic [BANKS*2-1:0]           cmd_issue_port;
  logic [BANKS-1:0]             cmd_issue_bypass;
  logic [BANKS-1:0]             cmd_install;
  logic [BANKS-1:0]             cmd_sweep_force;
  logic [BANKS-1:0]             cmd_inv_all;
  logic                         sweep_start;
  logic [NUMBER_W-1:0]          sweep_number;
  logic [DATA_W-1:0]            wr_data;
  logic [MASK_W-1:0]            wr_mask;
  logic [SET_W-1:0]             wr_set;
  logic [WAY_W-1:0]             wr_way;
  logic [SECTOR_W-1:0]          wr_sector;
  logic [1:0]                   wr_perm;
  logic                         wr_drop;
  logic                         wr_primary;
  logic [ALLOC_W-1:0]           wr_alloc;

  // bank outputs
  logic [BANKS-1:0]             bank_rsp_valid;
  logic [BANKS*2-1:0]           bank_rsp_port;
  logic [BANKS*RTAG_W-1:0]      bank_rsp_tag;
  logic [BANKS*DATA_W-1:0]      bank_rsp_data;
  logic [BANKS*2-1:0]           bank_rsp_status;
  logic [BANKS-1:0]             mem_valid;
  logic [BANKS*2-1:0]           mem_kind;
  logic [BANKS*2-1:0]           mem_port;
  logic [BANKS*RTAG_W-1:0]      mem_tag;
  logic [BANKS*TAG_W-1:0]       mem_vtag;
  logic [BANKS*SET_W-1:0]       mem_set;
  logic [BANKS*SECTOR_W-1:0]    mem_sector;
  logic [BANKS*WAY_W-1:0]       mem_way;
  logic [BANKS*NUMBER_W-1:0]    mem_number;
  logic [BANKS-1:0]             mem_primary;
  logic [BANKS*ALLOC_W-1:0]     mem_alloc;
  logic [BANKS-1:0]             sweep_done;

  // store data buffer
  logic [PORTS-1:0]             ack_available;
  logic [PORTS-1:0]             ack_index;
  logic [SLOTS-1:0]             store_read_select;
  logic [DATA_W-1:0]            store_read_data;
  logic [MASK_W-1:0]            store_read_mask;
  logic [SLOTS-1:0]             slot_release;
  logic [ACKS-1:0]              ack_accepted;
  logic [ACKS-1:0]              ack_denied;
  logic [ACKS-1:0]              ack_pending;
  logic [ACKS*RTAG_W-1:0]       ack_tag;
  logic [ACKS*2-1:0]            ack_status;
  logic [ACKS*NUMBER_W-1:0]     ack_number;
  logic [ACKS-1:0]              ack_launch;

  // miss table and fill buffer
  logic                         miss_available;
  logic [L2_ID_W-1:0]           miss_index;
  logic                         miss_write;
  logic [L2_ID_W-1:0]           miss_write_index;
  logic [1:0]                   miss_port;
  logic [RTAG_W-1:0]            miss_tag;
  logic [1:0]                   miss_bank;
  logic [SET_W-1:0]             miss_set;
  logic [WAY_W-1:0]             miss_way;
  logic [SECTOR_W-1:0]          miss_sector;
  logic [NUMBER_W-1:0]          miss_number;
  logic                         miss_install;
  logic                         miss_primary;
  logic [ALLOC_W-1:0]           miss_alloc;
  logic                         fill_valid;
  logic [L2_ID_W-1:0]           fill_id;
  logic [DATA_W-1:0]            fill_data;
  logic [1:0]                   fill_perm;
  logic                         fill_err;
  logic                         fill_write;
  logic                         read_enable;
  logic [L2_ID_W-1:0]           read_id;
  logic [DATA_W-1:0]            fill_read_data;
  logic [PORTS-1:0]             response_open;
  logic [PORTS-1:0]             response_pending;
  logic [PORTS-1:0]             response_next;
  logic                         response_valid;
  logic [1:0]                   response_port;
  logic [RTAG_W-1:0]            response_tag;
  logic [1:0]                   response_status;
  logic [BANKS-1:0]             install_next;
  logic                         install_now;
  logic                         install_cancel;
  logic [1:0]                   install_bank;
  logic [SET_W-1:0]             install_set;
  logic [WAY_W-1:0]             install_way;
  logic [SECTOR_W-1:0]          install_sector;
  logic [1:0]                   install_perm;
  logic                         install_drop;
  logic                         install_primary;
  logic [ALLOC_W-1:0]           install_alloc;

  // control acknowledgements
  logic [PORTS-1:0]             misc_valid;
  logic [PORTS*RTAG_W-1:0]      misc_tag;
  logic [PORTS*2-1:0]           misc_status;
  logic [PORTS-1:0]             misc_launch;

  // port responses
  logic [PORTS-1:0]             rsp_valid;
  logic [PORTS*DATA_W-1:0]      rsp_data;
  logic [PORTS*RTAG_W-1:0]      rsp_tag;
  logic [PORTS*2-1:0]           rsp_status;

  // Select the clock root
  l1d_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_root)
  );

  // Pipeline the reset
  l1d_reset u_reset (
    .clk        (clk_root),
    .rst_n      (rst_n),
    .top_rst_n  (top_rst_n),
    .bank_rst_n (bank_rst_n)
  );

  // Gather the port pins
  assign pin_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign pin_op    = {req3_op, req2_op, req1_op, req0_op};
  assign pin_vaddr = {req3_vaddr, req2_vaddr, req1_vaddr, req0_vaddr};
  assign pin_gid   = {req3_gid, req2_gid, req1_gid, req0_gid};
  assign pin_wdata = {req3_wdata, req2_wdata, req1_wdata, req0_wdata};
  assign pin_wmask = {req3_wmask, req2_wmask, req1_wmask, req0_wmask};
  assign pin_tag   = {req3_tag, req2_tag, req1_tag, req0_tag};

  assign req0_ready = pin_ready[0];
  assign req1_ready = pin_ready[1];
  assign req2_ready = pin_ready[2];
  assign req3_ready = pin_ready[3];

  // Buffer each request port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    l1d_port_in u_port_in (
      .clk            (clk_root),
      .rst_n          (top_rst_n),
      .scan_en        (scan_en),
      .req_valid      (pin_valid[p]),
      .req_ready      (pin_ready[p]),
      .req_op         (pin_op[p*2 +: 2]),
      .req_vaddr      (pin_vaddr[p*ADDR_W + 5 +: VADDR_W]),
      .req_command    (pin_vaddr[p*ADDR_W +: 2]),
      .req_gid        (pin_gid[p*GID_W +: GID_W]),
      .req_value      (pin_wdata[p*DATA_W +: 4]),
      .req_partial    (pin_partial[p]),
      .req_tag        (pin_tag[p*RTAG_W +: RTAG_W]),
      .push_store     (push_store[p]),
      .slot_room      (slot_room[p]),
      .table_gid      (table_gid),
      .refresh        (refresh),
      .refresh_number (refresh_number),
      .refresh_gid    (refresh_gid),
      .head_valid     (head_valid[p]),
      .head_op        (head_op[p*2 +: 2]),
      .head_vaddr     (head_vaddr[p*VADDR_W +: VADDR_W]),
      .head_command   (head_command[p*2 +: 2]),
      .head_gid       (head_gid[p*GID_W +: GID_W]),
      .head_value     (head_value[p*4 +: 4]),
      .head_partial   (head_partial[p]),
      .head_tag       (head_tag[p*RTAG_W +: RTAG_W]),
      .head_match     (head_match[p*CONTEXTS +: CONTEXTS]),
      .head_pop       (leave[p] || control_pop[p])
    );

    assign pin_partial[p] = !(&pin_wmask[p*MASK_W +: MASK_W]);

    assign head_needs_number[p] = (head_op[p*2 +: 2] == OP_LOAD) || (head_op[p*2 +: 2] == OP_STORE);
  end

  // Translate global IDs to local numbers
  l1d_context #(
    .DEC_SOURCES (DEC_SOURCES)
  ) u_context (
    .clk               (clk_root),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_needs_number (head_needs_number),
    .head_gid          (head_gid),
    .head_match        (head_match),
    .table_gid         (table_gid),
    .refresh           (refresh),
    .refresh_number    (refresh_number),
    .refresh_gid       (refresh_gid),
    .translated        (translated),
    .control_mapped    (control_mapped),
    .number            (number),
    .store_leave       (store_take),
    .read_sent         (miss_write),
    .read_sent_number  (miss_number),
    .dec_valid         (dec_valid),
    .dec_number        (dec_number),
    .inv_space_request (inv_space_request),
    .inv_space_number  (inv_space_number),
    .inv_space_done    (inv_space_done),
    .sweep_request     (sweep_request),
    .sweep_number      (sweep_request_number),
    .sweep_complete    (sweep_complete),
    .flush_start       (flush_start),
    .flush_done        (flush_done),
    .busy              (context_busy),
    .recycle_starting  (recycle_starting),
    .control_busy      (control_busy),
    .read_number       (gid_number),
    .read_gid          (gid_value)
  );

  // Schedule requests onto the banks
  l1d_request_xbar #(
    .EVENT_DEPTH (EVENT_DEPTH),
    .SLOT_W      (SLOT_W),
    .ACK_W       (ACK_W)
  ) u_request_xbar (
    .clk                (clk_root),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_op            (head_op),
    .head_vaddr         (head_vaddr),
    .head_partial       (head_partial),
    .head_tag           (head_tag),
    .leave              (leave),
    .translated         (translated),
    .number             (number),
    .block_load         (block_load),
    .event_count        (event_count),
    .event_push         (mem_valid),
    .event_pop          (event_pop),
    .flush_start        (flush_start),
    .flush_done         (flush_done),
    .held_slot          (held_slot),
    .ack_available      (ack_available),
    .ack_index          (ack_index),
    .store_take         (store_take),
    .install_next       (install_next),
    .install_now        (install_now),
    .install_cancel     (install_cancel),
    .install_bank       (install_bank),
    .install_set        (install_set),
    .install_way        (install_way),
    .install_sector     (install_sector),
    .install_perm       (install_perm),
    .install_drop       (install_drop),
    .install_primary    (install_primary),
    .install_alloc      (install_alloc),
    .install_data       (fill_read_data),
    .inv_all_request    (inv_all_request),
    .inv_all_issued     (inv_all_issued),
    .force_request      (force_request),
    .force_issued       (force_issued),
    .slot_busy          (slot_busy),
    .load_grant         (load_grant),
    .load_bank          (load_bank),
    .store_issue        (store_issue),
    .store_issue_bank   (store_issue_bank),
    .store_issue_slot   (store_issue_slot),
    .store_issue_ack    (store_issue_ack),
    .store_issue_data   (store_issue_data),
    .store_issue_mask   (store_issue_mask),
    .bus_store          (bus_store),
    .bus_tag            (bus_tag),
    .bus_vtag           (bus_vtag),
    .bus_set            (bus_set),
    .bus_sector         (bus_sector),
    .bus_number         (bus_number),
    .cmd_enq            (cmd_enq),
    .cmd_issue          (cmd_issue),
    .cmd_issue_port     (cmd_issue_port),
    .cmd_issue_bypass   (cmd_issue_bypass),
    .cmd_install        (cmd_install),
    .cmd_sweep_force    (cmd_sweep_force),
    .cmd_inv_all        (cmd_inv_all),
    .wr_data            (wr_data),
    .wr_mask            (wr_mask),
    .wr_set             (wr_set),
    .wr_way             (wr_way),
    .wr_sector          (wr_sector),
    .wr_perm            (wr_perm),
    .wr_drop            (wr_drop),
    .wr_primary         (wr_primary),
    .wr_alloc           (wr_alloc)
  );

  // Bank 0
  l1d_bank u_bank0 (
    .clk              (clk_root),
    .rst_n            (bank_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .req_enq          (cmd_enq[3:0]),
    .req_store        (bus_store),
    .req_tag          (bus_tag),
    .req_vtag         (bus_vtag),
    .req_set          (bus_set),
    .req_sector       (bus_sector),
    .req_number       (bus_number),
    .req_issue        (cmd_issue[0]),
    .req_issue_port   (cmd_issue_port[1:0]),
    .req_issue_bypass (cmd_issue_bypass[0]),
    .wr_install       (cmd_install[0]),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .wr_set           (wr_set),
    .wr_way           (wr_way),
    .wr_sector        (wr_sector),
    .wr_perm          (wr_perm),
    .wr_drop          (wr_drop),
    .wr_primary       (wr_primary),
    .wr_alloc         (wr_alloc),
    .sweep_start      (sweep_start),
    .sweep_number     (sweep_number),
    .sweep_force      (cmd_sweep_force[0]),
    .inv_all          (cmd_inv_all[0]),
    .rsp_valid        (bank_rsp_valid[0]),
    .rsp_port         (bank_rsp_port[1:0]),
    .rsp_tag          (bank_rsp_tag[7:0]),
    .rsp_data         (bank_rsp_data[255:0]),
    .rsp_status       (bank_rsp_status[1:0]),
    .mem_valid        (mem_valid[0]),
    .mem_kind         (mem_kind[1:0]),
    .mem_port         (mem_port[1:0]),
    .mem_tag          (mem_tag[7:0]),
    .mem_vtag         (mem_vtag[34:0]),
    .mem_set          (mem_set[4:0]),
    .mem_sector       (mem_sector[1:0]),
    .mem_way          (mem_way[1:0]),
    .mem_number       (mem_number[3:0]),
    .mem_primary      (mem_primary[0]),
    .mem_alloc        (mem_alloc[1:0]),
    .sweep_done       (sweep_done[0]),
    .scan_out         (scan_out[7:0])
  );

  // Bank 1
  l1d_bank u_bank1 (
    .clk              (clk_root),
    .rst_n            (bank_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .req_enq          (cmd_enq[7:4]),
    .req_store        (bus_store),
    .req_tag          (bus_tag),
    .req_vtag         (bus_vtag),
    .req_set          (bus_set),
    .req_sector       (bus_sector),
    .req_number       (bus_number),
    .req_issue        (cmd_issue[1]),
    .req_issue_port   (cmd_issue_port[3:2]),
    .req_issue_bypass (cmd_issue_bypass[1]),
    .wr_install       (cmd_install[1]),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .wr_set           (wr_set),
    .wr_way           (wr_way),
    .wr_sector        (wr_sector),
    .wr_perm          (wr_perm),
    .wr_drop          (wr_drop),
    .wr_primary       (wr_primary),
    .wr_alloc         (wr_alloc),
    .sweep_start      (sweep_start),
    .sweep_number     (sweep_number),
    .sweep_force      (cmd_sweep_force[1]),
    .inv_all          (cmd_inv_all[1]),
    .rsp_valid        (bank_rsp_valid[1]),
    .rsp_port         (bank_rsp_port[3:2]),
    .rsp_tag          (bank_rsp_tag[15:8]),
    .rsp_data         (bank_rsp_data[511:256]),
    .rsp_status       (bank_rsp_status[3:2]),
    .mem_valid        (mem_valid[1]),
    .mem_kind         (mem_kind[3:2]),
    .mem_port         (mem_port[3:2]),
    .mem_tag          (mem_tag[15:8]),
    .mem_vtag         (mem_vtag[69:35]),
    .mem_set          (mem_set[9:5]),
    .mem_sector       (mem_sector[3:2]),
    .mem_way          (mem_way[3:2]),
    .mem_number       (mem_number[7:4]),
    .mem_primary      (mem_primary[1]),
    .mem_alloc        (mem_alloc[3:2]),
    .sweep_done       (sweep_done[1]),
    .scan_out         (scan_out[15:8])
  );

  // Bank 2
  l1d_bank u_bank2 (
    .clk              (clk_root),
    .rst_n            (bank_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .req_enq          (cmd_enq[11:8]),
    .req_store        (bus_store),
    .req_tag          (bus_tag),
    .req_vtag         (bus_vtag),
    .req_set          (bus_set),
    .req_sector       (bus_sector),
    .req_number       (bus_number),
    .req_issue        (cmd_issue[2]),
    .req_issue_port   (cmd_issue_port[5:4]),
    .req_issue_bypass (cmd_issue_bypass[2]),
    .wr_install       (cmd_install[2]),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .wr_set           (wr_set),
    .wr_way           (wr_way),
    .wr_sector        (wr_sector),
    .wr_perm          (wr_perm),
    .wr_drop          (wr_drop),
    .wr_primary       (wr_primary),
    .wr_alloc         (wr_alloc),
    .sweep_start      (sweep_start),
    .sweep_number     (sweep_number),
    .sweep_force      (cmd_sweep_force[2]),
    .inv_all          (cmd_inv_all[2]),
    .rsp_valid        (bank_rsp_valid[2]),
    .rsp_port         (bank_rsp_port[5:4]),
    .rsp_tag          (bank_rsp_tag[23:16]),
    .rsp_data         (bank_rsp_data[767:512]),
    .rsp_status       (bank_rsp_status[5:4]),
    .mem_valid        (mem_valid[2]),
    .mem_kind         (mem_kind[5:4]),
    .mem_port         (mem_port[5:4]),
    .mem_tag          (mem_tag[23:16]),
    .mem_vtag         (mem_vtag[104:70]),
    .mem_set          (mem_set[14:10]),
    .mem_sector       (mem_sector[5:4]),
    .mem_way          (mem_way[5:4]),
    .mem_number       (mem_number[11:8]),
    .mem_primary      (mem_primary[2]),
    .mem_alloc        (mem_alloc[5:4]),
    .sweep_done       (sweep_done[2]),
    .scan_out         (scan_out[23:16])
  );

  // Bank 3
  l1d_bank u_bank3 (
    .clk              (clk_root),
    .rst_n            (bank_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .req_enq          (cmd_enq[15:12]),
    .req_store        (bus_store),
    .req_tag          (bus_tag),
    .req_vtag         (bus_vtag),
    .req_set          (bus_set),
    .req_sector       (bus_sector),
    .req_number       (bus_number),
    .req_issue        (cmd_issue[3]),
    .req_issue_port   (cmd_issue_port[7:6]),
    .req_issue_bypass (cmd_issue_bypass[3]),
    .wr_install       (cmd_install[3]),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .wr_set           (wr_set),
    .wr_way           (wr_way),
    .wr_sector        (wr_sector),
    .wr_perm          (wr_perm),
    .wr_drop          (wr_drop),
    .wr_primary       (wr_primary),
    .wr_alloc         (wr_alloc),
    .sweep_start      (sweep_start),
    .sweep_number     (sweep_number),
    .sweep_force      (cmd_sweep_force[3]),
    .inv_all          (cmd_inv_all[3]),
    .rsp_valid        (bank_rsp_valid[3]),
    .rsp_port         (bank_rsp_port[7:6]),
    .rsp_tag          (bank_rsp_tag[31:24]),
    .rsp_data         (bank_rsp_data[1023:768]),
    .rsp_status       (bank_rsp_status[7:6]),
    .mem_valid        (mem_valid[3]),
    .mem_kind         (mem_kind[7:6]),
    .mem_port         (mem_port[7:6]),
    .mem_tag          (mem_tag[31:24]),
    .mem_vtag         (mem_vtag[139:105]),
    .mem_set          (mem_set[19:15]),
    .mem_sector       (mem_sector[7:6]),
    .mem_way          (mem_way[7:6]),
    .mem_number       (mem_number[15:12]),
    .mem_primary      (mem_primary[3]),
    .mem_alloc        (mem_alloc[7:6]),
    .sweep_done       (sweep_done[3]),
    .scan_out         (scan_out[31:24])
  );

  // Leave the top's own chains to layout
  assign scan_out[39:32] = '0;

  // Hold store data until L2 takes it
  l1d_store_buffer #(
    .SLOTS  (SLOTS),
    .SLOT_W (SLOT_W),
    .ACKS   (ACKS)
  ) u_store_buffer (
    .clk            (clk_root),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .port_ready     (pin_ready),
    .push_store     (push_store),
    .pin_wdata      (pin_wdata),
    .pin_wmask      (pin_wmask),
    .slot_room      (slot_room),
    .held_slot      (held_slot),
    .ack_available  (ack_available),
    .ack_index      (ack_index),
    .take           (store_take),
    .head_tag       (head_tag),
    .head_number    (number),
    .issue_slot     (store_issue_slot),
    .issue_data     (store_issue_data),
    .issue_mask     (store_issue_mask),
    .read_select    (store_read_select),
    .read_data      (store_read_data),
    .read_mask      (store_read_mask),
    .slot_release   (slot_release),
    .ack_accepted   (ack_accepted),
    .ack_denied     (ack_denied),
    .ack_pending    (ack_pending),
    .ack_tag        (ack_tag),
    .ack_status     (ack_status),
    .ack_number     (ack_number),
    .ack_launch     (ack_launch)
  );

  // Merge bank events into the L2 port
  l1d_l2_if #(
    .EVENT_DEPTH (EVENT_DEPTH),
    .SLOTS       (SLOTS),
    .SLOT_W      (SLOT_W),
    .ACKS        (ACKS),
    .ACK_W       (ACK_W)
  ) u_l2_if (
    .clk               (clk_root),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .mem_valid         (mem_valid),
    .mem_kind          (mem_kind),
    .mem_port          (mem_port),
    .mem_tag           (mem_tag),
    .mem_vtag          (mem_vtag),
    .mem_set           (mem_set),
    .mem_sector        (mem_sector),
    .mem_way           (mem_way),
    .mem_number        (mem_number),
    .mem_primary       (mem_primary),
    .mem_alloc         (mem_alloc),
    .event_count       (event_count),
    .event_pop         (event_pop),
    .store_issue       (store_issue),
    .store_issue_bank  (store_issue_bank),
    .store_issue_slot  (store_issue_slot),
    .store_issue_ack   (store_issue_ack),
    .store_read_select (store_read_select),
    .store_read_data   (store_read_data),
    .store_read_mask   (store_read_mask),
    .slot_release      (slot_release),
    .ack_accepted      (ack_accepted),
    .ack_denied        (ack_denied),
    .miss_available    (miss_available),
    .miss_index        (miss_index),
    .miss_write        (miss_write),
    .miss_write_index  (miss_write_index),
    .miss_port         (miss_port),
    .miss_tag          (miss_tag),
    .miss_bank         (miss_bank),
    .miss_set          (miss_set),
    .miss_way          (miss_way),
    .miss_sector       (miss_sector),
    .miss_number       (miss_number),
    .miss_install      (miss_install),
    .miss_primary      (miss_primary),
    .miss_alloc        (miss_alloc),
    .gid_number        (gid_number),
    .gid_value         (gid_value),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_op         (l2_req_op),
    .l2_req_addr       (l2_req_addr),
    .l2_req_gid        (l2_req_gid),
    .l2_req_id         (l2_req_id),
    .l2_req_wdata      (l2_req_wdata),
    .l2_req_wmask      (l2_req_wmask),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_ready     (l2_fill_ready),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_data      (l2_fill_data),
    .l2_fill_perm      (l2_fill_perm),
    .l2_fill_err       (l2_fill_err),
    .fill_valid        (fill_valid),
    .fill_id           (fill_id),
    .fill_data         (fill_data),
    .fill_perm         (fill_perm),
    .fill_err          (fill_err)
  );

  // Track misses until answered and installed
  l1d_miss_table u_miss_table (
    .clk                (clk_root),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .miss_available     (miss_available),
    .miss_index         (miss_index),
    .miss_write         (miss_write),
    .miss_write_index   (miss_write_index),
    .miss_port          (miss_port),
    .miss_tag           (miss_tag),
    .miss_bank          (miss_bank),
    .miss_set           (miss_set),
    .miss_way           (miss_way),
    .miss_sector        (miss_sector),
    .miss_number        (miss_number),
    .miss_install       (miss_install),
    .miss_primary       (miss_primary),
    .miss_alloc         (miss_alloc),
    .fill_valid         (fill_valid),
    .fill_id            (fill_id),
    .fill_perm          (fill_perm),
    .fill_err           (fill_err),
    .fill_write         (fill_write),
    .read_enable        (read_enable),
    .read_id            (read_id),
    .response_open      (response_open),
    .response_pending   (response_pending),
    .response_next      (response_next),
    .response_valid     (response_valid),
    .response_port      (response_port),
    .response_tag       (response_tag),
    .response_status    (response_status),
    .install_next       (install_next),
    .install_now        (install_now),
    .install_cancel     (install_cancel),
    .install_bank       (install_bank),
    .install_set        (install_set),
    .install_way        (install_way),
    .install_sector     (install_sector),
    .install_perm       (install_perm),
    .install_drop       (install_drop),
    .install_primary    (install_primary),
    .install_alloc      (install_alloc),
    .dec_valid          (dec_valid[DEC_SOURCES-1]),
    .dec_number         (dec_number[(DEC_SOURCES-1)*NUMBER_W +: NUMBER_W])
  );

  // Hold fill data for responses and installs
  l1d_fill_buffer u_fill_buffer (
    .clk          (clk_root),
    .write_enable (fill_write),
    .write_id     (fill_id),
    .write_data   (fill_data),
    .read_enable  (read_enable),
    .read_id      (read_id),
    .read_data    (fill_read_data)
  );

  // Return responses to the ports
  l1d_response_xbar #(
    .ACKS  (ACKS),
    .ACK_W (ACK_W)
  ) u_response_xbar (
    .clk                (clk_root),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .bank_valid         (bank_rsp_valid),
    .bank_port          (bank_rsp_port),
    .bank_tag           (bank_rsp_tag),
    .bank_data          (bank_rsp_data),
    .bank_status        (bank_rsp_status),
    .load_grant         (load_grant),
    .load_bank          (load_bank),
    .block_load         (block_load),
    .response_open      (response_open),
    .response_pending   (response_pending),
    .response_next      (response_next),
    .response_valid     (response_valid),
    .response_port      (response_port),
    .response_tag       (response_tag),
    .response_status    (response_status),
    .response_data      (fill_read_data),
    .ack_pending        (ack_pending),
    .ack_tag            (ack_tag),
    .ack_status         (ack_status),
    .ack_number         (ack_number),
    .ack_launch         (ack_launch),
    .misc_valid         (misc_valid),
    .misc_tag           (misc_tag),
    .misc_status        (misc_status),
    .misc_launch        (misc_launch),
    .dec_valid          (dec_valid[PORTS-1:0]),
    .dec_number         (dec_number[PORTS*NUMBER_W-1:0]),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_tag            (rsp_tag),
    .rsp_status         (rsp_status)
  );

  // Carry out control packets and sweeps
  l1d_control u_control (
    .clk                  (clk_root),
    .rst_n                (top_rst_n),
    .head_valid           (head_valid),
    .head_op              (head_op),
    .head_tag             (head_tag),
    .head_command         (head_command[1:0]),
    .head_value           (head_value[3:0]),
    .head_mapped          (control_mapped),
    .head_number          (number[NUMBER_W-1:0]),
    .pop                  (control_pop),
    .context_busy         (context_busy),
    .recycle_starting     (recycle_starting),
    .control_busy         (control_busy),
    .inv_space_request    (inv_space_request),
    .inv_space_number     (inv_space_number),
    .inv_space_done       (inv_space_done),
    .sweep_request        (sweep_request),
    .sweep_request_number (sweep_request_number),
    .sweep_complete       (sweep_complete),
    .inv_all_request      (inv_all_request),
    .inv_all_issued       (inv_all_issued),
    .force_request        (force_request),
    .force_issued         (force_issued),
    .slot_busy            (slot_busy),
    .sweep_start          (sweep_start),
    .sweep_number         (sweep_number),
    .sweep_done           (sweep_done),
    .misc_valid           (misc_valid),
    .misc_tag             (misc_tag),
    .misc_status          (misc_status),
    .misc_launch          (misc_launch)
  );

  // Drive the response pins
  assign rsp0_valid  = rsp_valid[0];
  assign rsp0_data   = rsp_data[0*DATA_W +: DATA_W];
  assign rsp0_tag    = rsp_tag[0*RTAG_W +: RTAG_W];
  assign rsp0_status = rsp_status[0*2 +: 2];
  assign rsp1_valid  = rsp_valid[1];
  assign rsp1_data   = rsp_data[1*DATA_W +: DATA_W];
  assign rsp1_tag    = rsp_tag[1*RTAG_W +: RTAG_W];
  assign rsp1_status = rsp_status[1*2 +: 2];
  assign rsp2_valid  = rsp_valid[2];
  assign rsp2_data   = rsp_data[2*DATA_W +: DATA_W];
  assign rsp2_tag    = rsp_tag[2*RTAG_W +: RTAG_W];
  assign rsp2_status = rsp_status[2*2 +: 2];
  assign rsp3_valid  = rsp_valid[3];
  assign rsp3_data   = rsp_data[3*DATA_W +: DATA_W];
  assign rsp3_tag    = rsp_tag[3*RTAG_W +: RTAG_W];
  assign rsp3_status = rsp_status[3*2 +: 2];

endmodule

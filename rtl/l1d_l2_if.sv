// L2 interface
module l1d_l2_if
  import l1d_pkg::*;
#(
  parameter int EVENT_DEPTH = 6,
  parameter int SLOTS       = 8,
  parameter int SLOT_W      = 3,
  parameter int ACKS        = 8,
  parameter int ACK_W       = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // bank events
  input  logic [BANKS-1:0]          mem_valid,
  input  logic [BANKS*2-1:0]        mem_kind,
  input  logic [BANKS*2-1:0]        mem_port,
  input  logic [BANKS*RTAG_W-1:0]   mem_tag,
  input  logic [BANKS*TAG_W-1:0]    mem_vtag,
  input  logic [BANKS*SET_W-1:0]    mem_set,
  input  logic [BANKS*SECTOR_W-1:0] mem_sector,
  input  logic [BANKS*WAY_W-1:0]    mem_way,
  input  logic [BANKS*NUMBER_W-1:0] mem_number,
  input  logic [BANKS-1:0]          mem_primary,
  input  logic [BANKS*ALLOC_W-1:0]  mem_alloc,
  output logic [BANKS*4-1:0]        event_count,
  output logic [BANKS-1:0]          event_pop,

  // issued stores
  input  logic                      store_issue,
  input  logic [1:0]                store_issue_bank,
  input  logic [SLOT_W-1:0]         store_issue_slot,
  input  logic [ACK_W-1:0]          store_issue_ack,

  // store data buffer
  output logic [SLOTS-1:0]          store_read_select,
  input  logic [DATA_W-1:0]         store_read_data,
  input  logic [MASK_W-1:0]         store_read_mask,
  output logic [SLOTS-1:0]          slot_release,
  output logic [ACKS-1:0]           ack_accepted,
  output logic [ACKS-1:0]           ack_denied,

  // miss table allocation, and the entry write one cycle later
  input  logic                      miss_available,
  input  logic [L2_ID_W-1:0]        miss_index,
  output logic                      miss_write,
  output logic [L2_ID_W-1:0]        miss_write_index,
  output logic [1:0]                miss_port,
  output logic [RTAG_W-1:0]         miss_tag,
  output logic [1:0]                miss_bank,
  output logic [SET_W-1:0]          miss_set,
  output logic [WAY_W-1:0]          miss_way,
  output logic [SECTOR_W-1:0]       miss_sector,
  output logic [NUMBER_W-1:0]       miss_number,
  output logic                      miss_install,
  output logic                      miss_primary,
  output logic [ALLOC_W-1:0]        miss_alloc,

  // global ID of the request, read from the context table
  output logic [NUMBER_W-1:0]       gid_number,
  input  logic [GID_W-1:0]          gid_value,

  // L2 request port
  output logic                      l2_req_valid,
  input  logic                      l2_req_ready,
  output logic                      l2_req_op,
  output logic [L2_ADDR_W-1:0]      l2_req_addr,
  output logic [GID_W-1:0]          l2_req_gid,
  output logic [L2_ID_W-1:0]        l2_req_id,
  output logic [DATA_W-1:0]         l2_req_wdata,
  output logic [MASK_W-1:0]         l2_req_wmask,

  // L2 fill port
  input  logic                      l2_fill_valid,
  output logic                      l2_fill_ready,
  input  logic [L2_ID_W-1:0]        l2_fill_id,
  input  logic [1:0]                l2_fill_perm,
  input  logic                      l2_fill_err,
  output logic                      fill_accept,
  output logic [L2_ID_W-1:0]        fill_id,
  output logic [1:0]                fill_perm,
  output logic                      fill_err
);

  localparam int EVENT_W   = 2 + 2 + RTAG_W + TAG_W + SET_W + SECTOR_W + WAY_W + NUMBER_W + 1 + ALLOC_W;
  localparam int TAG_LSB   = EVENT_W - 4 - RTAG_W;
  localparam int STORE_LAG = 5;

  logic [STORE_LAG-1:0] lag_valid;
  logic [1:0]           lag_bank   [STORE_LAG];
  logic [SLOT_W-1:0]    lag_slot   [STORE_LAG];
  logic [ACK_W-1:0]     lag_ack    [STORE_LAG];

  logic [BANKS-1:0]     head_valid;
  logic [EVENT_W-1:0]   head_data  [BANKS];
  logic [1:0]           head_kind  [BANKS];
  logic [BANKS-1:0]     head_ready;
  logic [BANKS-1:0]     upper;
  logic [BANKS-1:0]     source;
  logic [BANKS-1:0]     head_denied;
  logic [BANKS-1:0]     pop;
  logic [BANKS-1:0]     pick;
  logic [1:0]           pointer;
  logic [1:0]           pick_bank;
  logic                 load;
  logic                 send;
  logic                 miss_allocate;

  logic [1:0]           pick_kind;
  logic [1:0]           pick_port;
  logic [RTAG_W-1:0]    pick_tag;
  logic [TAG_W-1:0]     pick_vtag;
  logic [SET_W-1:0]     pick_set;
  logic [SECTOR_W-1:0]  pick_sector;
  logic [WAY_W-1:0]     pick_way;
  logic [NUMBER_W-1:0]  pick_number;
  logic                 pick_primary;
  logic [ALLOC_W-1:0]   pick_alloc;
  logic [SLOT_W-1:0]    pick_slot;
  logic                 pick_store;

  logic                 request_store;
  logic [SLOT_W-1:0]    request_slot;
  logic [ACK_W-1:0]     request_ack;
  logic                 request_clk;
  logic [1:0]           request_kind;
  logic [1:0]           request_port;
  logic [RTAG_W-1:0]    request_tag;
  logic [WAY_W-1:0]     request_way;
  logic [NUMBER_W-1:0]  request_number;
  logic                 request_primary;
  logic [ALLOC_W-1:0]   request_alloc;

  // Follow each issued store to its event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_valid <= '0;
    end else begin
      lag_valid <= {lag_valid[STORE_LAG-2:0], store_issue};
    end
  end

  always_ff @(posedge clk) begin
    lag_bank[0] <= store_issue_bank;
    lag_slot[0] <= store_issue_slot;
    lag_ack[0]  <= store_issue_ack;
    for (int k = 1; k < STORE_LAG; k++) begin
      lag_bank[k] <= lag_bank[k-1];
      lag_slot[k] <= lag_slot[k-1];
      lag_ack[k]  <= lag_ack[k-1];
    end
  end

  // Queue the events of each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [EVENT_W-1:0] push_data;
    logic [RTAG_W-1:0]  push_tag;
    logic               store_event;

    assign store_event = mem_valid[b] && mem_kind[b*2 + 1];

    // Carry a store's slot and acknowledgement entry in the tag field, since the entry holds the tag
    assign push_tag = mem_kind[b*2 + 1] ? RTAG_W'({lag_slot[STORE_LAG-1], lag_ack[STORE_LAG-1]}) : mem_tag[b*RTAG_W +: RTAG_W];

    assign push_data = {
      mem_kind[b*2 +: 2],
      mem_port[b*2 +: 2],
      push_tag,
      mem_vtag[b*TAG_W +: TAG_W],
      mem_set[b*SET_W +: SET_W],
      mem_sector[b*SECTOR_W +: SECTOR_W],
      mem_way[b*WAY_W +: WAY_W],
      mem_number[b*NUMBER_W +: NUMBER_W],
      mem_primary[b],
      mem_alloc[b*ALLOC_W +: ALLOC_W]
    };

    l1d_event_fifo #(
      .DEPTH (EVENT_DEPTH),
      .WIDTH (EVENT_W)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (mem_valid[b]),
      .push_data  (push_data),
      .pop        (pop[b]),
      .head_valid (head_valid[b]),
      .head_data  (head_data[b]),
      .head_top   (head_kind[b]),
      .count      (event_count[b*4 +: 4])
    );

    // Reads need a free miss entry; denied stores leave without a request
    assign head_denied[b] = head_valid[b] && (head_kind[b] == EVENT_STORE_DENIED);
    assign head_ready[b]  = head_valid[b] && ((!head_kind[b][1] && miss_available) || (head_kind[b] == EVENT_STORE));
    assign pop[b]         = head_denied[b] || (send && pick[b]);

    // Check that every store event meets its issue
    assert property (@(posedge clk) 1'b1 |=>
                     !rst_n || (store_event == (lag_valid[STORE_LAG-1] && (lag_bank[STORE_LAG-1] == 2'(b)))));
  end

  assign event_pop = pop;

  // Merge the banks round-robin into the L2 request port
  always_comb begin
    upper   = head_ready & (4'b1111 << pointer);
    source  = (|upper) ? upper : head_ready;
    pick[0] = source[0];
    pick[1] = source[1] && !source[0];
    pick[2] = source[2] && !source[1] && !source[0];
    pick[3] = source[3] && !source[2] && !source[1] && !source[0];
  end

  assign pick_bank = {pick[2] || pick[3], pick[1] || pick[3]};
  assign load      = !l2_req_valid || l2_req_ready;
  assign send      = load && (|pick);

  assign {pick_kind, pick_port, pick_tag, pick_vtag, pick_set, pick_sector, pick_way,
          pick_number, pick_primary, pick_alloc} = head_data[pick_bank];
  assign pick_slot = pick_tag[ACK_W +: SLOT_W];
  assign pick_store = pick_kind[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (send) begin
      pointer <= pick_bank + 2'd1;
    end
  end

  // Take a miss entry for a read as it goes out
  assign miss_allocate = send && !pick_store;

  // Register the L2 request with the whole event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      miss_write   <= 1'b0;
    end else begin
      if (load) begin
        l2_req_valid <= send;
      end
      miss_write <= miss_allocate;
    end
  end

  // Open the request register in reset too
  // The opcode and ID are control outputs, so they are reset and never left unknown.
  l1d_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (send || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      l2_req_op <= L2_OP_READ;
      l2_req_id <= '0;
    end else begin
      l2_req_op <= pick_store ? L2_OP_STORE : L2_OP_READ;
      l2_req_id <= pick_store ? '0 : miss_index;
    end
  end

  always_ff @(posedge request_clk) begin
    l2_req_addr     <= {pick_vtag, pick_set, pick_bank, pick_sector};
    request_store   <= pick_store;
    request_kind    <= pick_kind;
    request_port    <= pick_port;
    request_tag     <= pick_tag;
    request_way     <= pick_way;
    request_number  <= pick_number;
    request_primary <= pick_primary;
    request_alloc   <= pick_alloc;
  end

  // Register the store data and the global ID at the pins as well
  always_ff @(posedge request_clk) begin
    l2_req_gid   <= gid_value;
    l2_req_wdata <= store_read_data;
    l2_req_wmask <= store_read_mask;
  end

  // Read the store data and the global ID of the picked event
  // A read selects no slot, so its data is zero.
  assign store_read_select = pick_store ? (SLOTS'(1) << pick_slot) : '0;
  assign gid_number        = pick_number;

  assign {request_slot, request_ack} = request_tag[SLOT_W+ACK_W-1:0];

  // Write the miss entry from the registered request
  assign miss_write_index = l2_req_id;
  assign miss_port        = request_port;
  assign miss_tag         = request_tag;
  assign {miss_set, miss_bank, miss_sector} = l2_req_addr[SET_W+BANK_W+SECTOR_W-1:0];
  assign miss_way         = request_way;
  assign miss_number      = request_number;
  assign miss_install     = (request_kind == EVENT_READ_INSTALL);
  assign miss_primary     = request_primary;
  assign miss_alloc       = request_alloc;

  // Release the slot and acknowledge a store once L2 has taken it, or once it is denied
  always_comb begin
    slot_release = '0;
    ack_accepted = '0;
    ack_denied   = '0;
    if (l2_req_valid && l2_req_ready && request_store) begin
      slot_release[request_slot] = 1'b1;
      ack_accepted[request_ack]  = 1'b1;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (head_denied[b]) begin
        slot_release[head_data[b][TAG_LSB+ACK_W +: SLOT_W]] = 1'b1;
        ack_denied[head_data[b][TAG_LSB +: ACK_W]]           = 1'b1;
      end
    end
  end

  // Accept every fill and register it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_fill_ready <= 1'b0;
    end else begin
      l2_fill_ready <= 1'b1;
    end
  end

  assign fill_accept = l2_fill_valid && l2_fill_ready;

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_id   <= l2_fill_id;
      fill_perm <= l2_fill_perm;
      fill_err  <= l2_fill_err;
    end
  end

endmodule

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
  input  logic [DATA_W-1:0]         l2_fill_data,
  input  logic [1:0]                l2_fill_perm,
  input  logic                      l2_fill_err,

  // fill registered at the pins
  output logic                      fill_valid,
  output logic [L2_ID_W-1:0]        fill_id,
  output logic [DATA_W-1:0]         fill_data,
  output logic [1:0]                fill_perm,
  output logic                      fill_err
);

  localparam int EVENT_W     = 2 + 2 + RTAG_W + TAG_W + SET_W + SECTOR_W + WAY_W + NUMBER_W + 1 + ALLOC_W;
  localparam int TAG_LSB     = EVENT_W - 4 - RTAG_W;
  localparam int STORE_LAG   = 5;
  localparam int DATA_GROUPS = 8;
  localparam int COPIES      = DATA_GROUPS + 2;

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
  logic [ACK_W-1:0]     pick_ack;
  logic                 pick_store;

  logic [1:0]           queue_valid;
  logic                 read_pointer;
  logic                 write_pointer;
  logic [COPIES-1:0]    pin_pointer;
  logic                 accept;
  logic                 queue_op      [2];
  logic [L2_ID_W-1:0]   queue_id      [2];
  logic [L2_ADDR_W-1:0] queue_address [2];
  logic [GID_W-1:0]     queue_gid     [2];
  logic [DATA_W-1:0]    queue_wdata   [2];
  logic [MASK_W-1:0]    queue_wmask   [2];
  logic [SLOT_W-1:0]    queue_slot    [2];
  logic [ACK_W-1:0]     queue_ack     [2];
  logic                 request_store;
  logic [SLOT_W-1:0]    request_slot;
  logic [ACK_W-1:0]     request_ack;
  logic                 accepted_store;
  logic [SLOT_W-1:0]    accepted_slot;
  logic [ACK_W-1:0]     accepted_ack;

  logic                 table_clk;
  logic [L2_ID_W-1:0]   table_index;
  logic [1:0]           table_port;
  logic [RTAG_W-1:0]    table_tag;
  logic [1:0]           table_bank;
  logic [SET_W-1:0]     table_set;
  logic [WAY_W-1:0]     table_way;
  logic [SECTOR_W-1:0]  table_sector;
  logic [NUMBER_W-1:0]  table_number;
  logic                 table_install;
  logic                 table_primary;
  logic [ALLOC_W-1:0]   table_alloc;

  logic                 fill_accept;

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

  // Merge the banks round-robin into the L2 request queue
  always_comb begin
    upper   = head_ready & (4'b1111 << pointer);
    source  = (|upper) ? upper : head_ready;
    pick[0] = source[0];
    pick[1] = source[1] && !source[0];
    pick[2] = source[2] && !source[1] && !source[0];
    pick[3] = source[3] && !source[2] && !source[1] && !source[0];
  end

  // Send only into a free queue entry, judged from registers alone
  // l2_req_ready arrives late in the cycle, so it must not reach the FIFO pops, the pointer,
  // the miss allocation, the store data read, the entry clock gates or the store buffer.
  assign pick_bank = {pick[2] || pick[3], pick[1] || pick[3]};
  assign send      = !queue_valid[write_pointer] && (|pick);

  assign {pick_kind, pick_port, pick_tag, pick_vtag, pick_set, pick_sector, pick_way,
          pick_number, pick_primary, pick_alloc} = head_data[pick_bank];
  assign {pick_slot, pick_ack} = pick_tag[SLOT_W+ACK_W-1:0];
  assign pick_store = pick_kind[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (send) begin
      pointer <= pick_bank + 2'd1;
    end
  end

  // Take a miss entry for a read as it enters the queue
  assign miss_allocate = send && !pick_store;

  // Advance the queue pointers
  assign accept = l2_req_valid && l2_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid   <= '0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      pin_pointer   <= '0;
      miss_write    <= 1'b0;
    end else begin
      if (send) begin
        queue_valid[write_pointer] <= 1'b1;
        write_pointer              <= !write_pointer;
      end
      if (accept) begin
        queue_valid[read_pointer] <= 1'b0;
        read_pointer              <= !read_pointer;
        pin_pointer               <= ~pin_pointer;
      end
      miss_write <= miss_allocate;
    end
  end

  // Register each request in its queue entry with the whole event
  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic                 entry_clk;
    logic                 op;
    logic [L2_ID_W-1:0]   id;
    logic [L2_ADDR_W-1:0] address;
    logic [GID_W-1:0]     gid;
    logic [DATA_W-1:0]    wdata;
    logic [MASK_W-1:0]    wmask;
    logic [SLOT_W-1:0]    slot;
    logic [ACK_W-1:0]     ack;

    // Open the entry in reset too
    // The opcode and ID are control outputs, so they are reset and never left unknown.
    l1d_clock_gate u_gate (
      .clk       (clk),
      .enable    ((send && (write_pointer == 1'(e))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        op <= L2_OP_READ;
        id <= '0;
      end else begin
        op <= pick_store ? L2_OP_STORE : L2_OP_READ;
        id <= pick_store ? '0 : miss_index;
      end
    end

    // Take the store data and the global ID of the picked event as well
    always_ff @(posedge entry_clk) begin
      address <= {pick_vtag, pick_set, pick_bank, pick_sector};
      gid     <= gid_value;
      wdata   <= store_read_data;
      wmask   <= store_read_mask;
      slot    <= pick_slot;
      ack     <= pick_ack;
    end

    assign queue_op[e]      = op;
    assign queue_id[e]      = id;
    assign queue_address[e] = address;
    assign queue_gid[e]     = gid;
    assign queue_wdata[e]   = wdata;
    assign queue_wmask[e]   = wmask;
    assign queue_slot[e]    = slot;
    assign queue_ack[e]     = ack;
  end

  // Read the store data and the global ID of the picked event
  // A read selects no slot, so its data is zero.
  assign store_read_select = pick_store ? (SLOTS'(1) << pick_slot) : '0;
  assign gid_number        = pick_number;

  // Present the entry at the read pointer
  // The pins take copies of the read pointer, one for each group of 24 to 44 pins. A single
  // register would drive 356 multiplexers through a buffer tree that the output budget
  // cannot afford.
  assign l2_req_valid = queue_valid[pin_pointer[0]];
  assign l2_req_op    = queue_op[pin_pointer[0]];
  assign l2_req_id    = queue_id[pin_pointer[0]];
  assign l2_req_gid   = queue_gid[pin_pointer[0]];
  assign l2_req_addr  = queue_address[pin_pointer[1]];

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_pins
    localparam int BYTES = MASK_W / DATA_GROUPS;

    assign l2_req_wdata[g*BYTES*8 +: BYTES*8] = queue_wdata[pin_pointer[g+2]][g*BYTES*8 +: BYTES*8];
    assign l2_req_wmask[g*BYTES +: BYTES]     = queue_wmask[pin_pointer[g+2]][g*BYTES +: BYTES];
  end

  assign request_store = (queue_op[read_pointer] == L2_OP_STORE);
  assign request_slot  = queue_slot[read_pointer];
  assign request_ack   = queue_ack[read_pointer];

  // Check that the copies follow the read pointer
  assert property (@(posedge clk) 1'b1 |=> !rst_n || (pin_pointer == {COPIES{read_pointer}}));

  // Keep a queued read's fields for its miss-table entry, written in the next cycle
  l1d_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (miss_allocate),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_index   <= miss_index;
    table_port    <= pick_port;
    table_tag     <= pick_tag;
    table_bank    <= pick_bank;
    table_set     <= pick_set;
    table_way     <= pick_way;
    table_sector  <= pick_sector;
    table_number  <= pick_number;
    table_install <= (pick_kind == EVENT_READ_INSTALL);
    table_primary <= pick_primary;
    table_alloc   <= pick_alloc;
  end

  assign miss_write_index = table_index;
  assign miss_port        = table_port;
  assign miss_tag         = table_tag;
  assign miss_bank        = table_bank;
  assign miss_set         = table_set;
  assign miss_way         = table_way;
  assign miss_sector      = table_sector;
  assign miss_number      = table_number;
  assign miss_install     = table_install;
  assign miss_primary     = table_primary;
  assign miss_alloc       = table_alloc;

  // Register the accept of a store beside the pins
  // l2_req_ready arrives too late to cross the slot and entry decode into the store buffer in
  // the same cycle, so the slot is released and the entry marked done one cycle after the accept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_store <= 1'b0;
    end else begin
      accepted_store <= accept && request_store;
    end
  end

  // Take the slot and entry numbers in every cycle, so that l2_req_ready reaches only the flag
  always_ff @(posedge clk) begin
    accepted_slot <= request_slot;
    accepted_ack  <= request_ack;
  end

  // Release the slot and acknowledge a store once L2 has taken it, or once it is denied
  always_comb begin
    slot_release = '0;
    ack_accepted = '0;
    ack_denied   = '0;
    if (accepted_store) begin
      slot_release[accepted_slot] = 1'b1;
      ack_accepted[accepted_ack]  = 1'b1;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (head_denied[b]) begin
        slot_release[head_data[b][TAG_LSB+ACK_W +: SLOT_W]] = 1'b1;
        ack_denied[head_data[b][TAG_LSB +: ACK_W]]           = 1'b1;
      end
    end
  end

  // Accept every fill and register it at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_fill_ready <= 1'b0;
    end else begin
      l2_fill_ready <= 1'b1;
    end
  end

  assign fill_accept = l2_fill_valid && l2_fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_id   <= l2_fill_id;
      fill_perm <= l2_fill_perm;
      fill_err  <= l2_fill_err;
    end
  end

  // Take the fill data in every cycle, without a clock gate
  // Only l2_fill_valid could close a gate here, and an input must not reach a gate enable. The
  // data is used only in the cycle after an accept, so loading it in every cycle is harmless.
  always_ff @(posedge clk) begin
    fill_data <= l2_fill_data;
  end

endmodule

// Request scheduler and bank command registers
module l1d_request_xbar
  import l1d_pkg::*;
#(
  parameter int EVENT_DEPTH = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // port heads
  input  logic [PORTS-1:0]            head_valid,
  input  logic [PORTS*2-1:0]          head_op,
  input  logic [PORTS*(ADDR_W-5)-1:0] head_vaddr,
  input  logic [PORTS*DATA_W-1:0]     head_wdata,
  input  logic [PORTS*MASK_W-1:0]     head_wmask,
  input  logic [PORTS*RTAG_W-1:0]     head_tag,
  output logic [PORTS-1:0]            leave,

  // translation of the heads
  input  logic [PORTS-1:0]            translated,
  input  logic [PORTS*NUMBER_W-1:0]   number,

  // slot and room limits
  input  logic [PORTS-1:0]            block_load,
  input  logic [BANKS*4-1:0]          event_count,
  input  logic [BANKS-1:0]            event_push,
  input  logic                        slot_available,

  // fill installs
  input  logic [BANKS-1:0]            install_next,
  input  logic                        install_now,
  input  logic [1:0]                  install_bank,
  input  logic [SET_W-1:0]            install_set,
  input  logic [WAY_W-1:0]            install_way,
  input  logic [SECTOR_W-1:0]         install_sector,
  input  logic [TAG_W-1:0]            install_vtag,
  input  logic [NUMBER_W-1:0]         install_number,
  input  logic [1:0]                  install_perm,
  input  logic                        install_drop,
  input  logic                        install_primary,
  input  logic [ALLOC_W-1:0]          install_alloc,
  input  logic [DATA_W-1:0]           install_data,

  // maintenance operations
  input  logic                        inv_all_request,
  output logic                        inv_all_issued,
  input  logic [BANKS-1:0]            force_request,
  output logic [BANKS-1:0]            force_issued,
  output logic [BANKS-1:0]            slot_busy,

  // issued loads and stores
  output logic [PORTS-1:0]            load_grant,
  output logic [PORTS*NUMBER_W-1:0]   load_number,
  output logic                        store_issue,
  output logic                        store_offer,
  output logic [1:0]                  store_issue_port,
  output logic [1:0]                  store_issue_bank,
  output logic [RTAG_W-1:0]           store_issue_tag,
  output logic [NUMBER_W-1:0]         store_issue_number,
  output logic [DATA_W-1:0]           store_issue_data,
  output logic [MASK_W-1:0]           store_issue_mask,

  // port request buses
  output logic [PORTS-1:0]            bus_store,
  output logic [PORTS*RTAG_W-1:0]     bus_tag,
  output logic [PORTS*TAG_W-1:0]      bus_vtag,
  output logic [PORTS*SET_W-1:0]      bus_set,
  output logic [PORTS*SECTOR_W-1:0]   bus_sector,
  output logic [PORTS*NUMBER_W-1:0]   bus_number,

  // bank commands
  output logic [BANKS*PORTS-1:0]      cmd_enq,
  output logic [BANKS-1:0]            cmd_issue,
  output logic [BANKS*2-1:0]          cmd_issue_port,
  output logic [BANKS-1:0]            cmd_issue_bypass,
  output logic [BANKS-1:0]            cmd_install,
  output logic [BANKS-1:0]            cmd_sweep_force,
  output logic [BANKS-1:0]            cmd_inv_all,

  // write data and install bus
  output logic [DATA_W-1:0]           wr_data,
  output logic [MASK_W-1:0]           wr_mask,
  output logic [SET_W-1:0]            wr_set,
  output logic [WAY_W-1:0]            wr_way,
  output logic [SECTOR_W-1:0]         wr_sector,
  output logic [TAG_W-1:0]            wr_vtag,
  output logic [NUMBER_W-1:0]         wr_number,
  output logic [1:0]                  wr_perm,
  output logic                        wr_drop,
  output logic                        wr_primary,
  output logic [ALLOC_W-1:0]          wr_alloc
);

  localparam int COUNT_W  = $clog2(QUEUE_DEPTH + 1);
  localparam int PTR_W    = (QUEUE_DEPTH > 4) ? 3 : ((QUEUE_DEPTH > 2) ? 2 : 1);
  localparam int SHADOW_W = 1 + NUMBER_W;
  localparam int WINDOW   = 5;

  // Pick one request after the pointer, wrapping around
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] pointer);
    logic [3:0] upper;
    logic [3:0] source;
    upper  = request & (4'b1111 << pointer);
    source = (|upper) ? upper : request;
    round_robin[0] = source[0];
    round_robin[1] = source[1] && !source[0];
    round_robin[2] = source[2] && !source[1] && !source[0];
    round_robin[3] = source[3] && !source[2] && !source[1] && !source[0];
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    encode = '0;
    for (int i = 0; i < 4; i++) begin
      encode = encode | (2'(i) & {2{one_hot[i]}});
    end
  endfunction

  // queue model
  logic [COUNT_W-1:0]       count        [BANKS][PORTS];
  logic [BANKS-1:0]         queue_empty  [PORTS];
  logic [BANKS-1:0]         queue_room   [PORTS];
  logic [PTR_W-1:0]         shadow_head  [BANKS][PORTS];
  logic [SHADOW_W-1:0]      shadow       [BANKS][PORTS][QUEUE_DEPTH];
  logic [BANKS-1:0]         head_is_store [PORTS];
  logic [NUMBER_W-1:0]      head_number  [BANKS][PORTS];

  // port store registers
  logic [PORTS-1:0]         store_queued;
  logic [1:0]               store_bank   [PORTS];
  logic [PORTS-1:0]         store_partial;
  logic [RTAG_W-1:0]        store_tag    [PORTS];
  logic [NUMBER_W-1:0]      store_number [PORTS];
  logic [DATA_W-1:0]        store_data   [PORTS];
  logic [MASK_W-1:0]        store_mask   [PORTS];

  // arbitration state
  logic [1:0]               port_pointer [PORTS];
  logic [1:0]               bank_pointer [BANKS];
  logic [1:0]               store_pointer;
  logic [BANKS-1:0]         empty_slot;
  logic [WINDOW-1:0]        window       [BANKS];

  // head decode
  logic [1:0]               head_bank    [PORTS];
  logic [PORTS-1:0]         head_load;
  logic [PORTS-1:0]         head_store;
  logic [PORTS-1:0]         head_partial;
  logic [PORTS-1:0]         head_room;
  logic [PORTS-1:0]         leave_load;
  logic [PORTS-1:0]         leave_store;

  // slot use
  logic                     inv_all_now;
  logic [BANKS-1:0]         install_here;
  logic [BANKS-1:0]         force_now;
  logic [BANKS-1:0]         event_room;
  logic [BANKS-1:0]         open;

  // store choice
  logic [PORTS-1:0]         store_ready;
  logic [PORTS-1:0]         store_pick;
  logic [1:0]               store_pick_port;
  logic [1:0]               store_pick_bank;

  // load choice and grants
  logic [BANKS-1:0]         queued_load  [PORTS];
  logic [BANKS-1:0]         bypass_load  [PORTS];
  logic [BANKS-1:0]         pick_direct  [PORTS];
  logic [BANKS-1:0]         pick_queued  [PORTS];
  logic [BANKS-1:0]         port_pick    [PORTS];
  logic [PORTS-1:0]         bank_request [BANKS];
  logic [PORTS-1:0]         grant        [BANKS];
  logic [BANKS-1:0]         bank_granted;
  logic [BANKS-1:0]         bank_bypass;
  logic [BANKS-1:0]         bank_store;
  logic [1:0]               grant_port   [BANKS];

  // Decode the heads
  for (genvar p = 0; p < PORTS; p++) begin : g_head
    assign head_bank[p]    = head_vaddr[p*(ADDR_W-5) + 2 +: BANK_W];
    assign head_load[p]    = head_valid[p] && (head_op[p*2 +: 2] == OP_LOAD);
    assign head_store[p]   = head_valid[p] && (head_op[p*2 +: 2] == OP_STORE);
    assign head_partial[p] = !(&head_wmask[p*MASK_W +: MASK_W]);
    assign head_room[p]    = queue_room[p][head_bank[p]];

    // Leave the port into the queue, or straight onto the bus
    assign leave_load[p]  = head_load[p] && translated[p] && head_room[p];
    assign leave_store[p] = head_store[p] && translated[p] && head_room[p] && !store_queued[p];
    assign leave[p]       = leave_load[p] || leave_store[p];
  end

  // Claim slots for installs, invalidate-all and forced sweep steps
  assign inv_all_now = inv_all_request && !install_now && !(|empty_slot);

  for (genvar b = 0; b < BANKS; b++) begin : g_slot
    logic [2:0] window_count;
    logic [4:0] event_total;

    assign install_here[b] = install_now && (install_bank == 2'(b));
    assign force_now[b]    = force_request[b] && !empty_slot[b] && !install_here[b] && !inv_all_now;

    // Count next cycle's events in flight, leaving out this cycle's grant
    always_comb begin
      window_count = '0;
      for (int k = 0; k < WINDOW - 1; k++) begin
        window_count = window_count + 3'(window[b][k]);
      end
    end

    // Register the room for one more event; a pop is seen a cycle late, which only errs on the safe side
    assign event_total = 5'(event_count[b*4 +: 4]) + 5'(event_push[b]) + 5'(window_count);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_room[b] <= 1'b0;
      end else if (bank_granted[b]) begin
        event_room[b] <= (event_total + 5'd1 < 5'(EVENT_DEPTH));
      end else begin
        event_room[b] <= (event_total < 5'(EVENT_DEPTH));
      end
    end

    assign open[b] = !empty_slot[b] && !install_here[b] && !force_now[b] && !inv_all_now && event_room[b];
  end

  assign inv_all_issued = inv_all_now;
  assign force_issued   = force_now;

  // Choose one queued store for the write-data bus
  for (genvar p = 0; p < PORTS; p++) begin : g_store
    assign store_ready[p] = store_queued[p]
                         && head_is_store[p][store_bank[p]]
                         && !queue_empty[p][store_bank[p]]
                         && open[store_bank[p]]
                         && slot_available
                         && !install_now
                         && !(store_partial[p] && install_next[store_bank[p]]);
  end

  assign store_pick      = round_robin(store_ready, store_pointer);
  assign store_pick_port = encode(store_pick);
  assign store_pick_bank = store_bank[store_pick_port];

  // Choose one bank per port for a load: a queued head, or the port head directly
  for (genvar p = 0; p < PORTS; p++) begin : g_load
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign queued_load[p][b] = open[b] && !block_load[p] && !queue_empty[p][b] && !head_is_store[p][b];
      assign bypass_load[p][b] = open[b] && !block_load[p] && head_load[p] && (head_bank[p] == 2'(b)) && queue_empty[p][b];
    end

    // Precompute both outcomes of the lookup to keep it off the pick
    assign pick_queued[p] = round_robin(queued_load[p], port_pointer[p]);
    assign pick_direct[p] = round_robin(queued_load[p] | bypass_load[p], port_pointer[p]);
    assign port_pick[p]   = translated[p] ? pick_direct[p] : pick_queued[p];
  end

  // Grant each bank to one port
  for (genvar b = 0; b < BANKS; b++) begin : g_grant
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign bank_request[b][p] = port_pick[p][b] || (store_pick[p] && (store_bank[p] == 2'(b)));
    end

    assign grant[b]        = round_robin(bank_request[b], bank_pointer[b]);
    assign grant_port[b]   = encode(grant[b]);
    assign bank_granted[b] = |grant[b];

    always_comb begin
      bank_bypass[b] = 1'b0;
      bank_store[b]  = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        bank_bypass[b] = bank_bypass[b] || (grant[b][p] && bypass_load[p][b] && translated[p]);
        bank_store[b]  = bank_store[b] || (grant[b][p] && store_pick[p] && (store_bank[p] == 2'(b)));
      end
    end
  end

  assign slot_busy = bank_granted | install_here | {BANKS{inv_all_now}};

  // Check that an install never lands in the slot after a partial store
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|(install_here & empty_slot)));
    end
  end

  // Report the issued loads with their numbers, taken from the port's own pick ahead of the grant
  for (genvar p = 0; p < PORTS; p++) begin : g_issued
    always_comb begin
      load_grant[p]                       = 1'b0;
      load_number[p*NUMBER_W +: NUMBER_W] = '0;
      for (int b = 0; b < BANKS; b++) begin
        load_grant[p] = load_grant[p] || (grant[b][p] && port_pick[p][b]);
        if (port_pick[p][b]) begin
          load_number[p*NUMBER_W +: NUMBER_W] = queue_empty[p][b] ? number[p*NUMBER_W +: NUMBER_W] : head_number[b][p];
        end
      end
    end
  end

  assign store_issue        = |bank_store;
  assign store_offer        = |store_pick;
  assign store_issue_port   = store_pick_port;
  assign store_issue_bank   = store_pick_bank;
  assign store_issue_tag    = store_tag[store_pick_port];
  assign store_issue_number = store_number[store_pick_port];
  assign store_issue_data   = store_data[store_pick_port];
  assign store_issue_mask   = store_mask[store_pick_port];

  // Follow each bank queue exactly
  for (genvar b = 0; b < BANKS; b++) begin : g_model_bank
    for (genvar p = 0; p < PORTS; p++) begin : g_model_port
      logic               arrive;
      logic               depart;
      logic               pop;
      logic [COUNT_W-1:0] count_next;
      logic [COUNT_W-1:0] count_up;
      logic [COUNT_W-1:0] count_down;
      logic               empty_next;
      logic               room_next;
      logic [PTR_W-1:0]   tail;
      logic [PTR_W:0]     tail_sum;
      logic [SHADOW_W-1:0] shadow_out;
      logic [PTR_W-1:0]   after_head;
      logic               after_store;
      logic               head_store_kind;

      assign arrive = leave[p] && (head_bank[p] == 2'(b));
      assign depart = grant[b][p];
      assign pop    = grant[b][p] && !queue_empty[p][b];

      // Prepare the count and flags for either change; the grant picks one late
      assign count_up   = count[b][p] + 1'b1;
      assign count_down = count[b][p] - 1'b1;

      always_comb begin
        if (arrive && !depart) begin
          count_next = count_up;
          empty_next = 1'b0;
          room_next  = (count[b][p] != COUNT_W'(QUEUE_DEPTH - 1));
        end else if (depart && !arrive) begin
          count_next = count_down;
          empty_next = (count[b][p] == COUNT_W'(1));
          room_next  = 1'b1;
        end else begin
          count_next = count[b][p];
          empty_next = queue_empty[p][b];
          room_next  = queue_room[p][b];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[b][p]       <= '0;
          queue_empty[p][b] <= 1'b1;
          queue_room[p][b]  <= 1'b1;
          shadow_head[b][p] <= '0;
        end else begin
          count[b][p]       <= count_next;
          queue_empty[p][b] <= empty_next;
          queue_room[p][b]  <= room_next;
          if (pop) begin
            shadow_head[b][p] <= (shadow_head[b][p] == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : shadow_head[b][p] + 1'b1;
          end
        end
      end

      // Write every arrival at the tail; a bypassed one is never read
      always_comb begin
        tail_sum = {1'b0, shadow_head[b][p]} + (PTR_W+1)'(count[b][p]);
        if (tail_sum >= (PTR_W+1)'(QUEUE_DEPTH)) begin
          tail_sum = tail_sum - (PTR_W+1)'(QUEUE_DEPTH);
        end
        tail = tail_sum[PTR_W-1:0];
      end

      always_ff @(posedge clk) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          if (arrive && (tail == PTR_W'(i))) begin
            shadow[b][p][i] <= {head_store[p], number[p*NUMBER_W +: NUMBER_W]};
          end
        end
      end

      // Read the head without indexing past the last entry
      always_comb begin
        shadow_out = '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          shadow_out = shadow_out | (shadow[b][p][i] & {SHADOW_W{shadow_head[b][p] == PTR_W'(i)}});
        end
      end

      assign head_number[b][p] = shadow_out[NUMBER_W-1:0];

      // Keep the kind of the head in a register of its own, off the read multiplexer
      assign after_head = (shadow_head[b][p] == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : shadow_head[b][p] + 1'b1;

      always_comb begin
        after_store = 1'b0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          after_store = after_store | (shadow[b][p][i][SHADOW_W-1] && (after_head == PTR_W'(i)));
        end
      end

      always_ff @(posedge clk) begin
        if (pop && (count[b][p] > COUNT_W'(1))) begin
          head_store_kind <= after_store;
        end else if (arrive && ((count[b][p] == '0) || (pop && (count[b][p] == COUNT_W'(1))))) begin
          head_store_kind <= head_store[p];
        end
      end

      assign head_is_store[p][b] = head_store_kind;

      // Check that the model never overflows
      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (!(depart && !arrive && (count[b][p] == '0)));
          assert (!(arrive && !depart && (count[b][p] == COUNT_W'(QUEUE_DEPTH))));
        end
      end
    end
  end

  // Hold one queued store per port
  for (genvar p = 0; p < PORTS; p++) begin : g_store_register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_queued[p] <= 1'b0;
      end else if (leave_store[p]) begin
        store_queued[p] <= 1'b1;
      end else if (store_issue && (store_pick_port == 2'(p))) begin
        store_queued[p] <= 1'b0;
      end
    end

    logic                store_clk;
    logic [1:0]          bank_value;
    logic                partial_value;
    logic [RTAG_W-1:0]   tag_value;
    logic [NUMBER_W-1:0] number_value;
    logic [DATA_W-1:0]   data_value;
    logic [MASK_W-1:0]   mask_value;

    l1d_clock_gate u_store_gate (
      .clk       (clk),
      .enable    (leave_store[p]),
      .scan_en   (scan_en),
      .gated_clk (store_clk)
    );

    always_ff @(posedge store_clk) begin
      bank_value    <= head_bank[p];
      partial_value <= head_partial[p];
      tag_value     <= head_tag[p*RTAG_W +: RTAG_W];
      number_value  <= number[p*NUMBER_W +: NUMBER_W];
      data_value    <= head_wdata[p*DATA_W +: DATA_W];
      mask_value    <= head_wmask[p*MASK_W +: MASK_W];
    end

    assign store_bank[p]    = bank_value;
    assign store_partial[p] = partial_value;
    assign store_tag[p]     = tag_value;
    assign store_number[p]  = number_value;
    assign store_data[p]    = data_value;
    assign store_mask[p]    = mask_value;
  end

  // Advance the round-robin pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_pointer <= '0;
      for (int p = 0; p < PORTS; p++) begin
        port_pointer[p] <= '0;
      end
      for (int b = 0; b < BANKS; b++) begin
        bank_pointer[b] <= '0;
      end
    end else begin
      if (store_issue) begin
        store_pointer <= store_pick_port + 2'd1;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (load_grant[p]) begin
          port_pointer[p] <= encode(port_pick[p]) + 2'd1;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (bank_granted[b]) begin
          bank_pointer[b] <= grant_port[b] + 2'd1;
        end
      end
    end
  end

  // Track the empty slot after a partial store and the events in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_slot <= '0;
      for (int b = 0; b < BANKS; b++) begin
        window[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        empty_slot[b] <= bank_store[b] && store_partial[store_pick_port];
        window[b]     <= {window[b][WINDOW-2:0], bank_granted[b]};
      end
    end
  end

  // Register the bank commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_enq          <= '0;
      cmd_issue        <= '0;
      cmd_issue_bypass <= '0;
      cmd_install      <= '0;
      cmd_sweep_force  <= '0;
      cmd_inv_all      <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int p = 0; p < PORTS; p++) begin
          cmd_enq[b*PORTS + p] <= leave[p] && (head_bank[p] == 2'(b)) && !(grant[b][p] && queue_empty[p][b]);
        end
      end
      cmd_issue        <= bank_granted;
      cmd_issue_bypass <= bank_bypass;
      cmd_install      <= install_here;
      cmd_sweep_force  <= force_now;
      cmd_inv_all      <= {BANKS{inv_all_now}};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      cmd_issue_port[b*2 +: 2] <= grant_port[b];
    end
  end

  // Register the port request buses
  for (genvar p = 0; p < PORTS; p++) begin : g_bus
    logic                bus_clk;
    logic                store_value;
    logic [RTAG_W-1:0]   tag_value;
    logic [TAG_W-1:0]    vtag_value;
    logic [SET_W-1:0]    set_value;
    logic [SECTOR_W-1:0] sector_value;
    logic [NUMBER_W-1:0] number_value;

    l1d_clock_gate u_bus_gate (
      .clk       (clk),
      .enable    (leave[p]),
      .scan_en   (scan_en),
      .gated_clk (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      store_value  <= head_store[p];
      tag_value    <= head_tag[p*RTAG_W +: RTAG_W];
      vtag_value   <= head_vaddr[p*(ADDR_W-5) + 9 +: TAG_W];
      set_value    <= head_vaddr[p*(ADDR_W-5) + 4 +: SET_W];
      sector_value <= head_vaddr[p*(ADDR_W-5) +: SECTOR_W];
      number_value <= number[p*NUMBER_W +: NUMBER_W];
    end

    assign bus_store[p]                       = store_value;
    assign bus_tag[p*RTAG_W +: RTAG_W]        = tag_value;
    assign bus_vtag[p*TAG_W +: TAG_W]         = vtag_value;
    assign bus_set[p*SET_W +: SET_W]          = set_value;
    assign bus_sector[p*SECTOR_W +: SECTOR_W] = sector_value;
    assign bus_number[p*NUMBER_W +: NUMBER_W] = number_value;
  end

  // Register the write-data and install bus
  always_ff @(posedge clk) begin
    if (install_now) begin
      wr_data <= install_data;
      wr_mask <= '1;
    end else begin
      wr_data <= store_issue_data;
      wr_mask <= store_issue_mask;
    end
    wr_set     <= install_set;
    wr_way     <= install_way;
    wr_sector  <= install_sector;
    wr_vtag    <= install_vtag;
    wr_number  <= install_number;
    wr_perm    <= install_perm;
    wr_drop    <= install_drop;
    wr_primary <= install_primary;
    wr_alloc   <= install_alloc;
  end

endmodule

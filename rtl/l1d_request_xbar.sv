// Request scheduler and bank command registers
module l1d_request_xbar
  import l1d_pkg::*;
#(
  parameter int EVENT_DEPTH = 6,
  parameter int SLOT_W      = 3,
  parameter int ACK_W       = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // port heads
  input  logic [PORTS-1:0]            head_valid,
  input  logic [PORTS*2-1:0]          head_op,
  input  logic [PORTS*(ADDR_W-5)-1:0] head_vaddr,
  input  logic [PORTS-1:0]            head_partial,
  input  logic [PORTS*RTAG_W-1:0]     head_tag,
  output logic [PORTS-1:0]            leave,

  // translation of the heads
  input  logic [PORTS-1:0]            translated,
  input  logic [PORTS*NUMBER_W-1:0]   number,

  // slot and room limits
  input  logic [PORTS-1:0]            block_load,
  input  logic [BANKS*4-1:0]          event_count,
  input  logic [BANKS-1:0]            event_push,
  input  logic [BANKS-1:0]            event_pop,

  // flush of every request that has left its port, for the drain of a number
  input  logic                        flush_start,
  output logic                        flush_done,

  // store data slot of each port's store, and the acknowledgement entry it takes as it leaves
  input  logic [PORTS-1:0]            held_slot,
  input  logic [PORTS-1:0]            ack_available,
  input  logic [PORTS-1:0]            ack_index,
  output logic [PORTS-1:0]            store_take,

  // fill installs
  input  logic [BANKS-1:0]            install_next,
  input  logic                        install_now,
  output logic                        install_cancel,
  input  logic [1:0]                  install_bank,
  input  logic [SET_W-1:0]            install_set,
  input  logic [WAY_W-1:0]            install_way,
  input  logic [SECTOR_W-1:0]         install_sector,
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
  output logic [PORTS*2-1:0]          load_bank,
  output logic                        store_issue,
  output logic [1:0]                  store_issue_bank,
  output logic [SLOT_W-1:0]           store_issue_slot,
  output logic [ACK_W-1:0]            store_issue_ack,
  input  logic [DATA_W-1:0]           store_issue_data,
  input  logic [MASK_W-1:0]           store_issue_mask,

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
  output logic [1:0]                  wr_perm,
  output logic                        wr_drop,
  output logic                        wr_primary,
  output logic [ALLOC_W-1:0]          wr_alloc
);

  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int PTR_W   = (QUEUE_DEPTH > 4) ? 3 : ((QUEUE_DEPTH > 2) ? 2 : 1);
  localparam int WINDOW  = 5;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_QUEUES,
    FLUSH_PIPE,
    FLUSH_EVENTS
  } flush_t;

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
  logic [COUNT_W-1:0]       count_next   [BANKS][PORTS];
  logic [BANKS-1:0]         queue_empty  [PORTS];
  logic [BANKS-1:0]         queue_room   [PORTS];
  logic [BANKS-1:0]         head_is_store [PORTS];
  logic [BANKS-1:0]         pop          [PORTS];

  // flush
  flush_t                   flush_state;
  logic [COUNT_W-1:0]       queue_left   [BANKS][PORTS];
  logic [3:0]               event_left   [BANKS];
  logic [2:0]               pipe_wait;
  logic                     queues_clear;
  logic                     events_clear;

  // the one queued store of each port
  logic [PORTS-1:0]         store_queued;
  logic [1:0]               store_bank   [PORTS];
  logic [PORTS-1:0]         store_partial;
  logic [PTR_W:0]           store_ahead  [PORTS];
  logic [SLOT_W-1:0]        store_slot   [PORTS];
  logic [ACK_W-1:0]         store_ack    [PORTS];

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
  logic [PORTS-1:0]         head_room;
  logic [PORTS-1:0]         leave_load;
  logic [PORTS-1:0]         store_want;

  // slot use
  logic                     install_go;
  logic                     store_turn;
  logic                     inv_all_now;
  logic [BANKS-1:0]         install_here;
  logic [BANKS-1:0]         force_now;
  logic [BANKS-1:0]         event_room;
  logic [BANKS-1:0]         free;
  logic [BANKS-1:0]         open;

  // store choice
  logic [PORTS-1:0]         store_waiting;
  logic [PORTS-1:0]         store_ready;
  logic [PORTS-1:0]         store_pick;
  logic [1:0]               store_pick_port;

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
    assign head_room[p]    = queue_room[p][head_bank[p]];

    // Leave the port into the queue, or straight onto the bus
    assign leave_load[p] = head_load[p] && translated[p] && head_room[p];
    assign store_want[p] = head_store[p] && translated[p] && head_room[p] && !store_queued[p] && ack_available[p];
  end

  assign store_take = store_want;
  assign leave      = leave_load | store_take;

  // Claim slots for invalidate-all, forced sweep steps and installs, in that order
  // An install that meets a pending invalidate-all, a due forced step in its bank, or a
  // store that lost the write bus to an install in the last cycle is cancelled, and the
  // miss table launches it again.
  assign inv_all_now    = inv_all_request && !(|empty_slot);
  assign install_go     = install_now && !inv_all_request && !force_request[install_bank] && !store_turn;
  assign install_cancel = install_now && !install_go;

  for (genvar b = 0; b < BANKS; b++) begin : g_slot
    logic [2:0] window_count;
    logic [4:0] event_total;
    logic [2:0] room_by_case;

    assign install_here[b] = install_go && (install_bank == 2'(b));
    assign force_now[b]    = force_request[b] && !empty_slot[b] && !inv_all_now;

    // Count next cycle's events in flight, leaving out this cycle's grant
    always_comb begin
      window_count = '0;
      for (int k = 0; k < WINDOW - 1; k++) begin
        window_count = window_count + 3'(window[b][k]);
      end
    end

    // Register the room for one more event; a pop is seen a cycle late, which only errs on the safe side
    // The room is prepared for no, one and two more events, so that the bank's event and
    // this cycle's grant, which both come late, only choose among them.
    assign event_total = 5'(event_count[b*4 +: 4]) + 5'(window_count);

    always_comb begin
      for (int k = 0; k < 3; k++) begin
        room_by_case[k] = (event_total + 5'(k) < 5'(EVENT_DEPTH));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_room[b] <= 1'b0;
      end else begin
        case ({event_push[b], bank_granted[b]})
          2'b00:   event_room[b] <= room_by_case[0];
          2'b11:   event_room[b] <= room_by_case[2];
          default: event_room[b] <= room_by_case[1];
        endcase
      end
    end

    assign free[b] = !empty_slot[b] && !force_now[b] && !inv_all_request && event_room[b];
    assign open[b] = free[b] && !install_here[b];
  end

  assign inv_all_issued = inv_all_now;
  assign force_issued   = force_now;

  // Choose one queued store for the write-data bus
  for (genvar p = 0; p < PORTS; p++) begin : g_store
    assign store_waiting[p] = store_queued[p]
                           && head_is_store[p][store_bank[p]]
                           && free[store_bank[p]]
                           && !(store_partial[p] && install_next[store_bank[p]]);
    assign store_ready[p]   = store_waiting[p] && !install_go;
  end

  // Give the write bus and the bank to a store after it has lost them to an install once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_turn <= 1'b0;
    end else begin
      store_turn <= install_go && (|store_waiting);
    end
  end

  assign store_pick      = round_robin(store_ready, store_pointer);
  assign store_pick_port = encode(store_pick);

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
      assign pop[p][b]          = grant[b][p] && !queue_empty[p][b];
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

  // Check that an install never lands in the slot after a partial store, nor beside a forced step
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(|(install_here & empty_slot)));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(|(install_here & force_now)));

  // Report the issued loads and their banks
  for (genvar p = 0; p < PORTS; p++) begin : g_issued
    always_comb begin
      load_grant[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        load_grant[p] = load_grant[p] || (grant[b][p] && port_pick[p][b]);
      end
    end

    assign load_bank[p*2 +: 2] = encode(port_pick[p]);
  end

  assign store_issue      = |bank_store;
  assign store_issue_bank = store_bank[store_pick_port];
  assign store_issue_slot = store_slot[store_pick_port];
  assign store_issue_ack  = store_ack[store_pick_port];

  // Follow each bank queue exactly
  for (genvar b = 0; b < BANKS; b++) begin : g_model_bank
    for (genvar p = 0; p < PORTS; p++) begin : g_model_port
      logic                arrive;
      logic                depart;
      logic                empty_next;
      logic                room_next;

      assign arrive = leave[p] && (head_bank[p] == 2'(b));
      assign depart = grant[b][p];

      // Prepare the count and flags for either change; the grant picks one late
      always_comb begin
        if (arrive && !depart) begin
          count_next[b][p] = count[b][p] + 1'b1;
          empty_next       = 1'b0;
          room_next        = (count[b][p] != COUNT_W'(QUEUE_DEPTH - 1));
        end else if (depart && !arrive) begin
          count_next[b][p] = count[b][p] - 1'b1;
          empty_next       = (count[b][p] == COUNT_W'(1));
          room_next        = 1'b1;
        end else begin
          count_next[b][p] = count[b][p];
          empty_next       = queue_empty[p][b];
          room_next        = queue_room[p][b];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[b][p]       <= '0;
          queue_empty[p][b] <= 1'b1;
          queue_room[p][b]  <= 1'b1;
        end else begin
          count[b][p]       <= count_next[b][p];
          queue_empty[p][b] <= empty_next;
          queue_room[p][b]  <= room_next;
        end
      end

      // The head is the port's store when nothing is left ahead of it
      assign head_is_store[p][b] = store_queued[p] && (store_bank[p] == 2'(b)) && (store_ahead[p] == '0);

      // Check that the model never overflows
      assert property (@(posedge clk) 1'b1 |=> !rst_n || !(depart && !arrive && (count[b][p] == '0)));
      assert property (@(posedge clk) 1'b1 |=>
                       !rst_n || !(arrive && !depart && (count[b][p] == COUNT_W'(QUEUE_DEPTH))));
    end
  end

  // Follow the one queued store of each port to its issue
  for (genvar p = 0; p < PORTS; p++) begin : g_store_register
    logic             issued;
    logic [PTR_W:0]   ahead_at_take;
    logic             pop_at_store_bank;

    assign issued            = store_issue && (store_pick_port == 2'(p));
    assign pop_at_store_bank = pop[p][store_bank[p]];

    // Count the entries ahead of a store as it arrives, less one that issues now
    always_comb begin
      ahead_at_take = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (head_bank[p] == 2'(b)) begin
          ahead_at_take = (PTR_W+1)'(count[b][p]) - (PTR_W+1)'(pop[p][b]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_queued[p] <= 1'b0;
      end else if (store_take[p]) begin
        store_queued[p] <= 1'b1;
      end else if (issued) begin
        store_queued[p] <= 1'b0;
      end
    end

    // Count down the entries ahead of the store as they leave the queue
    always_ff @(posedge clk) begin
      if (store_take[p]) begin
        store_ahead[p] <= ahead_at_take;
      end else if (pop_at_store_bank && (store_ahead[p] != '0)) begin
        store_ahead[p] <= store_ahead[p] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (store_take[p]) begin
        store_bank[p]    <= head_bank[p];
        store_partial[p] <= head_partial[p];
        store_slot[p]    <= {2'(p), held_slot[p]};
        store_ack[p]     <= {2'(p), ack_index[p]};
      end
    end

    // Check that a store issues only from the head of its queue
    assert property (@(posedge clk) 1'b1 |=> !rst_n || !(issued && !store_queued[p]));
    assert property (@(posedge clk) 1'b1 |=> !rst_n || !(store_queued[p] && queue_empty[p][store_bank[p]]));
  end

  // Flush every request that had left its port when a drain starts
  // The entries then in the bank queues are counted down as they issue. Five cycles after
  // the last of them issued, its event is in the event FIFO, and the events then queued
  // are counted down as they leave. A read has by then reached the miss table, which counts
  // it in flight by number, and a store is counted from its departure to its acknowledgement.
  always_comb begin
    queues_clear = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        queues_clear = queues_clear && (queue_left[b][p] == '0);
      end
    end
    events_clear = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      events_clear = events_clear && (event_left[b] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      pipe_wait   <= '0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_QUEUES;
          end
        end
        FLUSH_QUEUES: begin
          if (queues_clear) begin
            flush_state <= FLUSH_PIPE;
            pipe_wait   <= 3'd4;
          end
        end
        FLUSH_PIPE: begin
          if (pipe_wait == '0) begin
            flush_state <= FLUSH_EVENTS;
          end else begin
            pipe_wait <= pipe_wait - 3'd1;
          end
        end
        default: begin
          if (events_clear) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (flush_start) begin
          queue_left[b][p] <= count_next[b][p];
        end else if (pop[p][b] && (queue_left[b][p] != '0)) begin
          queue_left[b][p] <= queue_left[b][p] - 1'b1;
        end
      end
      if ((flush_state == FLUSH_PIPE) && (pipe_wait == '0)) begin
        event_left[b] <= event_count[b*4 +: 4] - 4'(event_pop[b]);
      end else if (event_pop[b] && (event_left[b] != '0)) begin
        event_left[b] <= event_left[b] - 4'd1;
      end
    end
  end

  assign flush_done = (flush_state == FLUSH_IDLE) && !flush_start;

  // Check that a drain starts only when none is under way
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(flush_start && (flush_state != FLUSH_IDLE)));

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
    if (install_go) begin
      wr_data <= install_data;
      wr_mask <= '1;
    end else begin
      wr_data <= store_issue_data;
      wr_mask <= store_issue_mask;
    end
    wr_set     <= install_set;
    wr_way     <= install_way;
    wr_sector  <= install_sector;
    wr_perm    <= install_perm;
    wr_drop    <= install_drop;
    wr_primary <= install_primary;
    wr_alloc   <= install_alloc;
  end

endmodule

// Miss table
module l1d_miss_table
  import l1d_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // allocation by an L2 read
  output logic                miss_available,
  output logic [L2_ID_W-1:0]  miss_index,
  input  logic                miss_write,
  input  logic [L2_ID_W-1:0]  miss_write_index,
  input  logic [1:0]          miss_port,
  input  logic [RTAG_W-1:0]   miss_tag,
  input  logic [1:0]          miss_bank,
  input  logic [SET_W-1:0]    miss_set,
  input  logic [WAY_W-1:0]    miss_way,
  input  logic [SECTOR_W-1:0] miss_sector,
  input  logic [NUMBER_W-1:0] miss_number,
  input  logic                miss_install,
  input  logic                miss_primary,
  input  logic [ALLOC_W-1:0]  miss_alloc,

  // fill registered at the pins
  input  logic                fill_valid,
  input  logic [L2_ID_W-1:0]  fill_id,
  input  logic [1:0]          fill_perm,
  input  logic                fill_err,
  output logic                fill_write,

  // fill buffer read
  output logic                read_enable,
  output logic [L2_ID_W-1:0]  read_id,

  // response slots three cycles ahead
  input  logic [PORTS-1:0]    response_open,
  output logic [PORTS-1:0]    response_pending,
  output logic [PORTS-1:0]    response_next,
  output logic                response_valid,
  output logic [1:0]          response_port,
  output logic [RTAG_W-1:0]   response_tag,
  output logic [1:0]          response_status,

  // installs; one that loses its slot is launched again
  output logic [BANKS-1:0]    install_next,
  output logic                install_now,
  input  logic                install_cancel,
  output logic [1:0]          install_bank,
  output logic [SET_W-1:0]    install_set,
  output logic [WAY_W-1:0]    install_way,
  output logic [SECTOR_W-1:0] install_sector,
  output logic [1:0]          install_perm,
  output logic                install_drop,
  output logic                install_primary,
  output logic [ALLOC_W-1:0]  install_alloc,

  // end of the request
  output logic                dec_valid,
  output logic [NUMBER_W-1:0] dec_number
);

  localparam int ENTRIES     = MISS_ENTRIES;
  localparam int INDEX_W     = L2_ID_W;
  localparam int FIELD_W     = RTAG_W + 2 + SET_W + WAY_W + SECTOR_W + NUMBER_W + 1 + 1 + ALLOC_W;
  localparam int INSTALL_BIT = ALLOC_W + 1;
  localparam int BANK_TOP    = FIELD_W - RTAG_W - 1;
  localparam int GROUPS      = 8;
  localparam int GROUP_W     = ENTRIES / GROUPS;

  // entry state
  logic [ENTRIES-1:0]  busy;
  logic [ENTRIES-1:0]  respond;
  logic [ENTRIES-1:0]  install;
  logic [FIELD_W-1:0]  field   [ENTRIES];
  logic [1:0]          perm    [ENTRIES];
  logic [ENTRIES-1:0]  failed;
  logic [1:0]          port    [ENTRIES];

  // allocation
  logic [ENTRIES-1:0]  candidate;
  logic [INDEX_W-1:0]  next_index;

  // fill buffer write, placed beside it
  logic [ENTRIES-1:0]  fill_waiting;

  // launch
  logic [ENTRIES-1:0]  ready;
  logic [ENTRIES-1:0]  respond_ready;
  logic [ENTRIES-1:0]  in_pipe;
  logic                fill_live;
  logic [INDEX_W-1:0]  fill_live_id;
  logic [1:0]          fill_live_perm;
  logic                fill_live_err;
  logic [2:0]          pointer;
  logic [2:0]          member_pointer [GROUPS];
  logic [7:0]          group_ready;
  logic [7:0]          group_pick;
  logic [ENTRIES-1:0]  fill_here;
  logic [INDEX_W-1:0]  pick;
  logic                launch;
  logic                launch_install;
  logic                launch_respond;
  logic                launch_free;
  logic                group_valid;
  logic [2:0]          group_chosen;
  logic [7:0]          chosen_ready;
  logic [7:0]          chosen_install;
  logic [7:0]          chosen_respond;
  logic [7:0]          chosen_open;
  logic [7:0]          chosen_pick;

  // pipeline
  logic                s1_valid;
  logic [INDEX_W-1:0]  s1_index;
  logic                s1_install;
  logic                s1_respond;
  logic                s1_free;
  logic                s2_valid;
  logic [INDEX_W-1:0]  s2_index;
  logic                s2_install;
  logic                s2_respond;
  logic                s2_free;
  logic [1:0]          s2_bank;
  logic [1:0]          s2_port;
  logic                s3_valid;
  logic [INDEX_W-1:0]  s3_index;
  logic                s3_install;
  logic                s3_respond;
  logic                s3_free;
  logic                s3_end;

  logic [1:0]          out_port;
  logic [RTAG_W-1:0]   out_tag;
  logic [1:0]          out_bank;
  logic [SET_W-1:0]    out_set;
  logic [WAY_W-1:0]    out_way;
  logic [SECTOR_W-1:0] out_sector;
  logic [NUMBER_W-1:0] out_number;
  logic                out_primary;
  logic [ALLOC_W-1:0]  out_alloc;

  // Keep the lowest set bit of eight
  function automatic logic [7:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight[0] = bits[0];
    for (int k = 1; k < 8; k++) begin
      lowest_of_eight[k] = bits[k] && !(|(bits & ((8'd1 << k) - 8'd1)));
    end
  endfunction

  // Keep the first set bit at or after the pointer, wrapping around
  function automatic logic [7:0] after_pointer(input logic [7:0] bits, input logic [2:0] start);
    logic [7:0] upper;
    upper = bits & (8'hFF << start);
    after_pointer = (|upper) ? lowest_of_eight(upper) : lowest_of_eight(bits);
  endfunction

  function automatic logic [2:0] encode_eight(input logic [7:0] one_hot);
    encode_eight = '0;
    for (int k = 0; k < 8; k++) begin
      encode_eight = encode_eight | (3'(k) & {3{one_hot[k]}});
    end
  endfunction

  // Find the lowest set bit in two levels of eight
  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] bits);
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_low;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bits[g*GROUP_W +: GROUP_W];
    end
    group_low = lowest_of_eight(group_any);
    for (int g = 0; g < GROUPS; g++) begin
      lowest_one[g*GROUP_W +: GROUP_W] = lowest_of_eight(bits[g*GROUP_W +: GROUP_W]) & {GROUP_W{group_low[g]}};
    end
  endfunction

  function automatic logic [INDEX_W-1:0] encode(input logic [ENTRIES-1:0] one_hot);
    logic [GROUPS-1:0] group_any;
    logic [2:0]        low;
    low = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |one_hot[g*GROUP_W +: GROUP_W];
      low          = low | encode_eight(one_hot[g*GROUP_W +: GROUP_W]);
    end
    encode = {encode_eight(group_any), low};
  endfunction

  // Pick the next free entry, never the one offered now nor the one being written
  assign candidate  = ~busy & ~(ENTRIES'(1) << miss_index) & ~({ENTRIES{miss_write}} & (ENTRIES'(1) << miss_write_index));
  assign next_index = encode(lowest_one(candidate));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_available <= 1'b0;
      miss_index     <= '0;
    end else begin
      miss_available <= |candidate;
      miss_index     <= next_index;
    end
  end

  // Write a registered fill for a waiting entry into the fill buffer, then set its flags
  // The waiting flags serve this write alone, so the layout can keep them beside the fill
  // buffer, the fill registers and the l2_fill pins. A flag is cleared in the cycle after its
  // fill is written, so a second fill for the same ID in that cycle is dropped by the compare.
  assign fill_write = fill_valid && fill_waiting[fill_id]
                   && !(fill_live && (fill_live_id == fill_id));

  // Pass the written fill to its entry in the next cycle
  // The entries lie about 150 um west of the fill buffer, so the 64-way choice of the write is
  // kept off the path to them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_live <= 1'b0;
    end else begin
      fill_live <= fill_write;
    end
  end

  always_ff @(posedge clk) begin
    fill_live_id   <= fill_id;
    fill_live_perm <= fill_perm;
    fill_live_err  <= fill_err;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_fill
    assign fill_here[i] = fill_live && (fill_live_id == INDEX_W'(i));
  end

  // Set an entry waiting as it is written, and clear it a cycle after its fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_waiting <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (miss_write && (miss_write_index == INDEX_W'(i))) begin
          fill_waiting[i] <= 1'b1;
        end
        if (fill_here[i]) begin
          fill_waiting[i] <= 1'b0;
        end
      end
    end
  end

  // Choose one entry a cycle for the fill buffer read, in two steps
  // A group of eight is chosen round-robin a cycle ahead, then a ready entry of that group,
  // round-robin within the group. An entry that is still in the pipeline waits, since its
  // flags and its end are settled only in the third stage.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_ready
    assign in_pipe[i]       = (s1_valid && (s1_index == INDEX_W'(i)))
                           || (s2_valid && (s2_index == INDEX_W'(i)))
                           || (s3_valid && (s3_index == INDEX_W'(i)));
    assign respond_ready[i] = respond[i] && response_open[port[i]];
    assign ready[i]         = (install[i] || respond_ready[i]) && !in_pipe[i];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_ready[g] = |ready[g*GROUP_W +: GROUP_W];
  end

  assign group_pick = after_pointer(group_ready, pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= |group_ready;
    end
  end

  always_ff @(posedge clk) begin
    group_chosen <= encode_eight(group_pick);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        member_pointer[g] <= '0;
      end
    end else begin
      if (|group_ready) begin
        pointer <= encode_eight(group_pick) + 3'd1;
      end
      if (launch) begin
        member_pointer[group_chosen] <= encode_eight(chosen_pick) + 3'd1;
      end
    end
  end

  // Launch a ready entry of the chosen group, with what it can do now
  assign chosen_ready   = ready[group_chosen*GROUP_W +: GROUP_W];
  assign chosen_install = install[group_chosen*GROUP_W +: GROUP_W];
  assign chosen_respond = respond[group_chosen*GROUP_W +: GROUP_W];
  assign chosen_open    = respond_ready[group_chosen*GROUP_W +: GROUP_W];
  assign chosen_pick    = after_pointer(chosen_ready, member_pointer[group_chosen]);

  assign launch         = group_valid && (|chosen_ready);
  assign pick           = {group_chosen, encode_eight(chosen_pick)};
  assign launch_install = |(chosen_pick & chosen_install);
  assign launch_respond = |(chosen_pick & chosen_open);
  assign launch_free    = !(|(chosen_pick & chosen_respond)) || launch_respond;

  // End the entry in the third stage, unless its install lost the slot
  assign s3_end = s3_valid && s3_free && !(s3_install && install_cancel);

  // Update the entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= '0;
      respond <= '0;
      install <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (miss_write && (miss_write_index == INDEX_W'(i))) begin
          busy[i] <= 1'b1;
        end
        if (fill_here[i]) begin
          respond[i] <= 1'b1;
          install[i] <= field[i][INSTALL_BIT];
        end
        if (s1_valid && (s1_index == INDEX_W'(i))) begin
          if (s1_install) begin
            install[i] <= 1'b0;
          end
          if (s1_respond) begin
            respond[i] <= 1'b0;
          end
        end
        if (s3_install && install_cancel && (s3_index == INDEX_W'(i))) begin
          install[i] <= 1'b1;
        end
        if (s3_end && (s3_index == INDEX_W'(i))) begin
          busy[i] <= 1'b0;
        end
      end
    end
  end

  // Hold the request fields behind one clock gate per entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic               write;
    logic               entry_clk;
    logic [FIELD_W-1:0] field_value;
    logic [1:0]         port_value;

    assign write = miss_write && (miss_write_index == INDEX_W'(i));

    l1d_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      field_value <= {miss_tag, miss_bank, miss_set, miss_way, miss_sector,
                      miss_number, miss_install, miss_primary, miss_alloc};
      port_value  <= miss_port;
    end

    assign field[i] = field_value;
    assign port[i]  = port_value;

    always_ff @(posedge clk) begin
      if (fill_here[i]) begin
        perm[i]   <= fill_live_perm;
        failed[i] <= fill_live_err;
      end
    end
  end

  // Report the ports with a response waiting
  always_comb begin
    response_pending = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (respond[i]) begin
        response_pending[port[i]] = 1'b1;
      end
    end
  end

  // Stage 1: read the bank and port of the entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    s1_index   <= pick;
    s1_install <= launch_install;
    s1_respond <= launch_respond;
    s1_free    <= launch_free;
  end


  // Stage 2: read the fill buffer, and announce the install and the response slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_index   <= s1_index;
    s2_install <= s1_install;
    s2_respond <= s1_respond;
    s2_free    <= s1_free;
    s2_bank    <= field[s1_index][BANK_TOP -: 2];
    s2_port    <= port[s1_index];
  end

  assign read_enable = s2_valid;
  assign read_id     = s2_index;

  for (genvar b = 0; b < BANKS; b++) begin : g_next_bank
    assign install_next[b] = s2_valid && s2_install && (s2_bank == 2'(b));
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_next_port
    assign response_next[p] = s2_valid && s2_respond && (s2_port == 2'(p));
  end

  // Stage 3: install, respond and end the request
  assign {out_tag, out_bank, out_set, out_way, out_sector, out_number} = field[s2_index][FIELD_W-1:INSTALL_BIT+1];
  assign out_primary = field[s2_index][ALLOC_W];
  assign out_alloc   = field[s2_index][ALLOC_W-1:0];
  assign out_port    = port[s2_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid   <= 1'b0;
      s3_install <= 1'b0;
      s3_respond <= 1'b0;
    end else begin
      s3_valid   <= s2_valid;
      s3_install <= s2_valid && s2_install;
      s3_respond <= s2_valid && s2_respond;
    end
  end

  always_ff @(posedge clk) begin
    s3_index        <= s2_index;
    s3_free         <= s2_free;
    response_port   <= out_port;
    response_tag    <= out_tag;
    response_status <= failed[s2_index] ? STATUS_L2_ERROR : (perm[s2_index][0] ? STATUS_OK : STATUS_FAULT);
    install_bank    <= out_bank;
    install_set     <= out_set;
    install_way     <= out_way;
    install_sector  <= out_sector;
    install_perm    <= perm[s2_index];
    install_drop    <= failed[s2_index];
    install_primary <= out_primary;
    install_alloc   <= out_alloc;
    dec_number      <= out_number;
  end

  assign install_now    = s3_install;
  assign response_valid = s3_respond;
  assign dec_valid      = s3_end;

  // Check that a fill is written only into an allocated entry, that a launch finds work,
  // and that a row is never read in the cycle it is written
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(fill_write && !busy[fill_id]));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(s1_valid && !install[s1_index] && !respond[s1_index]));
  assert property (@(posedge clk) 1'b1 |=>
                   !rst_n || !(read_enable && fill_write && (read_id == fill_id)));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(install_cancel && !install_now));

  // Check that only busy entries wait, and that an entry takes its fill only once
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(|(fill_waiting & ~busy)));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(fill_live && (respond[fill_live_id] || install[fill_live_id])));

endmodule

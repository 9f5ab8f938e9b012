// Context table
module l1d_context
  import l1d_pkg::*;
#(
  parameter int DEC_SOURCES = 5
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // lookup of the port heads, compared at their ports
  input  logic [PORTS-1:0]                head_valid,
  input  logic [PORTS-1:0]                head_needs_number,
  input  logic [PORTS*GID_W-1:0]          head_gid,
  input  logic [PORTS*CONTEXTS-1:0]       head_match,
  output logic [CONTEXTS*GID_W-1:0]       table_gid,
  output logic                            refresh,
  output logic [NUMBER_W-1:0]             refresh_number,
  output logic [GID_W-1:0]                refresh_gid,
  output logic [PORTS-1:0]                translated,
  output logic                            control_mapped,
  output logic [PORTS*NUMBER_W-1:0]       number,

  // stores that left their port and reads sent to L2, which start their time in flight
  input  logic [PORTS-1:0]                store_leave,
  input  logic                            read_sent,
  input  logic [NUMBER_W-1:0]             read_sent_number,

  // ends of in-flight requests
  input  logic [DEC_SOURCES-1:0]          dec_valid,
  input  logic [DEC_SOURCES*NUMBER_W-1:0] dec_number,

  // flush of every request that has left its port
  output logic                            flush_start,
  input  logic                            flush_done,

  // invalidate one space
  input  logic                            inv_space_request,
  input  logic [NUMBER_W-1:0]             inv_space_number,
  output logic                            inv_space_done,

  // sweep of a number in every bank
  output logic                            sweep_request,
  output logic [NUMBER_W-1:0]             sweep_number,
  input  logic                            sweep_complete,

  // one recycle or invalidate at a time
  output logic                            busy,
  output logic                            recycle_starting,
  input  logic                            control_busy,

  // global ID of a number
  input  logic [NUMBER_W-1:0]             read_number,
  output logic [GID_W-1:0]                read_gid
);

  // Up to eight stores and 64 reads of one number are in flight
  localparam int COUNT_W = 7;
  localparam int PAIRS   = CONTEXTS * (CONTEXTS - 1) / 2;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_SWEEP
  } state_t;

  state_t                      state;
  logic                        op_recycle;
  logic [NUMBER_W-1:0]         op_number;
  logic [GID_W-1:0]            op_gid;

  logic [GID_W-1:0]            gid       [CONTEXTS];
  logic [CONTEXTS-1:0]         mapped;
  logic [CONTEXTS-1:0]         usable;
  logic [CONTEXTS-1:0]         free;
  logic [COUNT_W-1:0]          count     [CONTEXTS];
  logic [CONTEXTS-1:0]         drained;

  logic                        map_valid;
  logic [GID_W-1:0]            map_gid;
  logic [PORTS-1:0]            map_miss;
  logic [PORTS-1:0]            mapped_hit;
  logic                        map_capture;
  logic [GID_W-1:0]            map_capture_gid;

  logic                        free_any;
  logic [NUMBER_W-1:0]         free_index;
  logic [NUMBER_W-1:0]         victim_index;
  logic [CONTEXTS-1:0]         victim;

  logic                        start_invalidate;
  logic                        start_map;
  logic                        start_recycle;
  logic                        finish;
  logic                        gid_write;
  logic [NUMBER_W-1:0]         gid_write_number;
  logic [GID_W-1:0]            gid_write_value;

  logic [CONTEXTS-1:0]         touch     [PORTS];
  logic [CONTEXTS-1:0]         use_mark  [PORTS];
  logic [PORTS-1:0]            left;
  logic [DEC_SOURCES-1:0]      ended;
  logic [DEC_SOURCES*NUMBER_W-1:0] ended_number;

  logic [PAIRS-1:0]            age;
  logic [CONTEXTS-1:0]         older     [CONTEXTS];
  logic [CONTEXTS-1:0]         used;
  logic [CONTEXTS-1:0]         fresh;

  // Translate every head through its stored comparison
  for (genvar p = 0; p < PORTS; p++) begin : g_lookup
    logic [CONTEXTS-1:0] match;

    assign match = head_match[p*CONTEXTS +: CONTEXTS];

    assign mapped_hit[p] = |(match & mapped);
    assign translated[p] = |(match & usable);

    // Encode the single matching entry
    always_comb begin
      number[p*NUMBER_W +: NUMBER_W] = '0;
      for (int i = 0; i < CONTEXTS; i++) begin
        number[p*NUMBER_W +: NUMBER_W] = number[p*NUMBER_W +: NUMBER_W] | (NUMBER_W'(i) & {NUMBER_W{match[i] && mapped[i]}});
      end
    end

    assign map_miss[p] = head_valid[p] && head_needs_number[p] && !mapped_hit[p];
  end

  assign control_mapped = mapped_hit[0];

  // Capture one unmapped global ID at a time
  // The ports' comparisons are stale while a rewritten entry is refreshed, so wait then.
  assign map_capture = (state == STATE_IDLE) && !map_valid && !refresh && (|map_miss);

  always_comb begin
    map_capture_gid = head_gid[GID_W-1:0];
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (map_miss[p]) begin
        map_capture_gid = head_gid[p*GID_W +: GID_W];
      end
    end
  end

  // Find a free number and the least recently used one
  always_comb begin
    free_index = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (free[i]) begin
        free_index = NUMBER_W'(i);
      end
    end
  end

  assign free_any = |free;

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_victim
    assign victim[i] = &(older[i] | (CONTEXTS'(1) << i));
  end

  always_comb begin
    victim_index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (victim[i]) begin
        victim_index = NUMBER_W'(i);
      end
    end
  end

  // Start and finish the operations
  assign start_invalidate = (state == STATE_IDLE) && inv_space_request;
  assign start_map        = (state == STATE_IDLE) && !inv_space_request && map_valid && free_any;
  assign start_recycle    = (state == STATE_IDLE) && !inv_space_request && map_valid && !free_any && !control_busy;
  assign finish           = (state == STATE_SWEEP) && sweep_complete;

  assign busy             = (state != STATE_IDLE);
  assign flush_start      = start_invalidate || start_recycle;
  assign recycle_starting = start_recycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      map_valid      <= 1'b0;
      sweep_request  <= 1'b0;
      inv_space_done <= 1'b0;
    end else begin
      sweep_request  <= 1'b0;
      inv_space_done <= 1'b0;
      if (map_capture) begin
        map_valid <= 1'b1;
      end
      if (start_map || start_recycle) begin
        map_valid <= 1'b0;
      end
      case (state)
        STATE_IDLE: begin
          if (start_invalidate || start_recycle) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drained[op_number] && flush_done) begin
            state         <= STATE_SWEEP;
            sweep_request <= 1'b1;
          end
        end
        STATE_SWEEP: begin
          if (sweep_complete) begin
            state          <= STATE_IDLE;
            inv_space_done <= !op_recycle;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (map_capture) begin
      map_gid <= map_capture_gid;
    end
    if (start_invalidate) begin
      op_recycle <= 1'b0;
      op_number  <= inv_space_number;
    end else if (start_recycle) begin
      op_recycle <= 1'b1;
      op_number  <= victim_index;
      op_gid     <= map_gid;
    end
  end

  assign sweep_number = op_number;

  // Write a global ID now, and map it a cycle later, once the ports have refreshed their comparisons
  assign gid_write        = start_map || (finish && op_recycle);
  assign gid_write_number = start_map ? free_index : op_number;
  assign gid_write_value  = start_map ? map_gid : op_gid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh <= 1'b0;
    end else begin
      refresh <= gid_write;
    end
  end

  always_ff @(posedge clk) begin
    refresh_number <= gid_write_number;
    refresh_gid    <= gid_write_value;
  end

  // Update the mapping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mapped <= '0;
      usable <= '0;
      free   <= '1;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (start_map && (free_index == NUMBER_W'(i))) begin
          free[i] <= 1'b0;
        end
        if (refresh && (refresh_number == NUMBER_W'(i))) begin
          mapped[i] <= 1'b1;
          usable[i] <= 1'b1;
        end
        if (start_recycle && (victim_index == NUMBER_W'(i))) begin
          mapped[i] <= 1'b0;
          usable[i] <= 1'b0;
        end
        if (start_invalidate && (inv_space_number == NUMBER_W'(i))) begin
          usable[i] <= 1'b0;
        end
        if (finish && !op_recycle && (op_number == NUMBER_W'(i))) begin
          usable[i] <= 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_gid
    logic             gid_clk;
    logic [GID_W-1:0] gid_value;

    l1d_clock_gate u_gid_gate (
      .clk       (clk),
      .enable    (gid_write && (gid_write_number == NUMBER_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (gid_clk)
    );

    always_ff @(posedge gid_clk) begin
      gid_value <= gid_write_value;
    end

    assign gid[i]                       = gid_value;
    assign table_gid[i*GID_W +: GID_W] = gid_value;
  end

  assign read_gid = gid[read_number];

  // Register every mapped head, one-hot by number, whether it leaves or waits
  // The marks order the numbers by use: a head that waits keeps its number recent, so the
  // number is never recycled under it. The marks of stores that left count them in flight.
  for (genvar p = 0; p < PORTS; p++) begin : g_touch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        use_mark[p] <= '0;
        left[p]     <= 1'b0;
      end else begin
        use_mark[p] <= head_match[p*CONTEXTS +: CONTEXTS] & mapped & {CONTEXTS{head_valid[p] && head_needs_number[p]}};
        left[p]     <= store_leave[p];
      end
    end

    assign touch[p] = use_mark[p] & {CONTEXTS{left[p]}};
  end

  // Register the ends of requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended <= '0;
    end else begin
      ended <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    ended_number <= dec_number;
  end

  // Count the stores and reads in flight for each number
  // Loads are not counted: the drain flushes every request that had left its port, and a
  // load that misses is counted from its L2 read.
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_count
    logic [2:0]         increment;
    logic [3:0]         decrement;
    logic               touched;

    always_comb begin
      increment = '0;
      touched   = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        increment = increment + 3'(touch[p][i]);
        touched   = touched || touch[p][i];
      end
      if (read_sent && (read_sent_number == NUMBER_W'(i))) begin
        increment = increment + 3'd1;
        touched   = 1'b1;
      end
      decrement = '0;
      for (int k = 0; k < DEC_SOURCES; k++) begin
        if (ended[k] && (ended_number[k*NUMBER_W +: NUMBER_W] == NUMBER_W'(i))) begin
          decrement = decrement + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else begin
        count[i] <= count[i] + COUNT_W'(increment) - COUNT_W'(decrement);
      end
    end

    assign drained[i] = (count[i] == '0) && !touched;

    // Check against underflow
    assert property (@(posedge clk) 1'b1 |=>
                     !rst_n || ((COUNT_W+1)'(count[i]) + (COUNT_W+1)'(increment) >= (COUNT_W+1)'(decrement)));
  end

  // Mark the numbers used in this cycle, and a new mapping, which becomes the most recent
  // Numbers used in the same cycle keep their order among themselves.
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_use
    always_comb begin
      used[i] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        used[i] = used[i] || use_mark[p][i];
      end
    end

    assign fresh[i] = refresh && (refresh_number == NUMBER_W'(i));
  end

  // Keep the age order of every pair: set when the lower index is the older
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_row
    for (genvar j = 0; j < CONTEXTS; j++) begin : g_column
      localparam int PAIR = (i < j) ? (i * CONTEXTS - (i * (i + 1)) / 2 + j - i - 1)
                                    : (j * CONTEXTS - (j * (j + 1)) / 2 + i - j - 1);

      if (i < j) begin : g_upper
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            age[PAIR] <= 1'b1;
          end else if (fresh[i] || fresh[j]) begin
            age[PAIR] <= fresh[j];
          end else if (used[i] != used[j]) begin
            age[PAIR] <= used[j];
          end
        end

        assign older[i][j] = age[PAIR];
      end else if (i > j) begin : g_lower
        assign older[i][j] = !age[PAIR];
      end else begin : g_diagonal
        assign older[i][j] = 1'b0;
      end
    end
  end

endmodule

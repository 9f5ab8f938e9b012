// Port request skid buffer
module l1d_port_in
  import l1d_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // request pins
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [1:0]                req_op,
  input  logic [ADDR_W-1:5]         req_vaddr,
  input  logic [1:0]                req_command,
  input  logic [GID_W-1:0]          req_gid,
  input  logic [3:0]                req_value,
  input  logic                      req_partial,
  input  logic [RTAG_W-1:0]         req_tag,

  // store data goes straight into a slot of the port
  output logic                      push_store,
  input  logic                      slot_room,

  // global IDs of the context table, and a rewritten entry to compare again
  input  logic [CONTEXTS*GID_W-1:0] table_gid,
  input  logic                      refresh,
  input  logic [NUMBER_W-1:0]       refresh_number,
  input  logic [GID_W-1:0]          refresh_gid,

  // head of the buffer
  output logic                      head_valid,
  output logic [1:0]                head_op,
  output logic [ADDR_W-1:5]         head_vaddr,
  output logic [1:0]                head_command,
  output logic [GID_W-1:0]          head_gid,
  output logic [3:0]                head_value,
  output logic                      head_partial,
  output logic [RTAG_W-1:0]         head_tag,
  output logic [CONTEXTS-1:0]       head_match,
  input  logic                      head_pop
);

  localparam int FIELDS_W = 2 + (ADDR_W - 5) + 2 + 4 + GID_W + RTAG_W;

  logic [1:0]          count;
  logic [1:0]          count_next;
  logic                push;
  logic                pop;
  logic                store_held;
  logic                store_held_next;
  logic                load_head;
  logic                load_second;
  logic                head_from_input;
  logic                head_clk;
  logic                second_clk;
  logic [FIELDS_W-1:0] input_fields;
  logic [FIELDS_W-1:0] head_fields;
  logic [FIELDS_W-1:0] second_fields;
  logic [CONTEXTS-1:0] input_match;
  logic [CONTEXTS-1:0] head_fresh;
  logic [CONTEXTS-1:0] second_match;
  logic [CONTEXTS-1:0] second_fresh;
  logic [GID_W-1:0]    second_gid;

  assign push       = req_valid && req_ready;
  assign push_store = push && (req_op == OP_STORE);
  assign pop        = head_pop && head_valid;

  // Hold one store at a time: ready stays low from the cycle after a store is taken
  // until that store has left, and while the port has no free slot for the next one.
  assign store_held_next = (store_held || push_store) && !(pop && (head_op == OP_STORE));

  // Track the occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      head_valid <= 1'b0;
      req_ready  <= 1'b0;
      store_held <= 1'b0;
    end else begin
      count      <= count_next;
      head_valid <= (count_next != 2'd0);
      req_ready  <= (count_next != 2'd2) && !store_held_next && slot_room;
      store_held <= store_held_next;
    end
  end

  // Choose the entry writes
  // A free entry takes the pins in every cycle in which the port is ready, whether or not a
  // request arrives, so that req_valid reaches no clock gate. The count alone says which
  // entries hold requests, and a load with no transfer leaves its entry free.
  assign head_from_input = (count == 2'd0) || ((count == 2'd1) && pop);
  assign load_head       = (req_ready && head_from_input) || (pop && (count == 2'd2));
  assign load_second     = req_ready && (count == 2'd1) && !pop;

  assign input_fields = {req_op, req_vaddr, req_command, req_value, req_gid, req_tag};

  // Register the head and second entries
  l1d_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_input) begin
      head_fields <= input_fields;
    end else begin
      head_fields <= second_fields;
    end
  end

  l1d_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (load_second),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_fields <= input_fields;
  end

  // Keep the mask kind of the one store in the buffer
  always_ff @(posedge clk) begin
    if (push_store) begin
      head_partial <= req_partial;
    end
  end

  assign {head_op, head_vaddr, head_command, head_value, head_gid, head_tag} = head_fields;
  assign second_gid = second_fields[RTAG_W +: GID_W];

  // Check that no second store arrives while one is held, and that a ready port has a free entry
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(push_store && store_held));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(req_ready && (count == 2'd2)));

  // Compare the arriving global ID with the context table here, one cycle ahead of its use
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_match
    assign input_match[i]  = (req_gid == table_gid[i*GID_W +: GID_W]);
    assign head_fresh[i]   = (refresh && (refresh_number == NUMBER_W'(i))) ? (head_gid == refresh_gid) : head_match[i];
    assign second_fresh[i] = (refresh && (refresh_number == NUMBER_W'(i))) ? (second_gid == refresh_gid) : second_match[i];
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_match <= head_from_input ? input_match : second_fresh;
    end else begin
      head_match <= head_fresh;
    end
    if (load_second) begin
      second_match <= input_match;
    end else begin
      second_match <= second_fresh;
    end
  end

endmodule

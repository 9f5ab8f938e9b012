// Store data slots and acknowledgement entries
module l1d_store_buffer
  import l1d_pkg::*;
#(
  parameter int SLOTS  = 8,
  parameter int SLOT_W = 3,
  parameter int ACKS   = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // store data taken at the port pins
  input  logic [PORTS-1:0]          port_ready,
  input  logic [PORTS-1:0]          push_store,
  input  logic [PORTS*DATA_W-1:0]   pin_wdata,
  input  logic [PORTS*MASK_W-1:0]   pin_wmask,
  output logic [PORTS-1:0]          slot_room,
  output logic [PORTS-1:0]          held_slot,

  // acknowledgement entry taken as a store leaves its port
  output logic [PORTS-1:0]          ack_available,
  output logic [PORTS-1:0]          ack_index,
  input  logic [PORTS-1:0]          take,
  input  logic [PORTS*RTAG_W-1:0]   head_tag,
  input  logic [PORTS*NUMBER_W-1:0] head_number,

  // data for the write bus at issue
  input  logic [SLOT_W-1:0]         issue_slot,
  output logic [DATA_W-1:0]         issue_data,
  output logic [MASK_W-1:0]         issue_mask,

  // data for the L2 request
  input  logic [SLOTS-1:0]          read_select,
  output logic [DATA_W-1:0]         read_data,
  output logic [MASK_W-1:0]         read_mask,

  // outcome of the store
  input  logic [SLOTS-1:0]          slot_release,
  input  logic [ACKS-1:0]           ack_accepted,
  input  logic [ACKS-1:0]           ack_denied,

  // acknowledgements, two entries a port
  output logic [ACKS-1:0]           ack_pending,
  output logic [ACKS*RTAG_W-1:0]    ack_tag,
  output logic [ACKS*2-1:0]         ack_status,
  output logic [ACKS*NUMBER_W-1:0]  ack_number,
  input  logic [ACKS-1:0]           ack_launch
);

  // Each port owns two slots and two entries, numbered {port, one bit}
  localparam int OWN = 2;

  logic [SLOTS-1:0]    slot_busy;
  logic [ACKS-1:0]     ack_busy;
  logic [ACKS-1:0]     ack_done;
  logic [ACKS-1:0]     ack_fault;
  logic [SLOTS-1:0]    slot_write;
  logic [SLOTS-1:0]    slot_load;
  logic [ACKS-1:0]     ack_write;
  logic [DATA_W-1:0]   data   [SLOTS];
  logic [MASK_W-1:0]   mask   [SLOTS];

  // Give every port its own slots and entries
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [OWN-1:0] slot_free;
    logic [OWN-1:0] ack_free;
    logic           slot_target;

    assign slot_free   = ~slot_busy[p*OWN +: OWN];
    assign slot_target = !slot_free[0];

    // Mark the first free slot of the port busy when a store arrives
    assign slot_write[p*OWN]     = push_store[p] && !slot_target;
    assign slot_write[p*OWN + 1] = push_store[p] && slot_target;

    // Load the pins into that slot in every cycle in which the port is ready
    // The gate then does not wait for req_valid and req_op, which arrive late. A ready port
    // always has a free slot, and a load with no store leaves the slot free and unread.
    assign slot_load[p*OWN]     = port_ready[p] && !slot_target;
    assign slot_load[p*OWN + 1] = port_ready[p] && slot_target;

    // Tell the port whether a slot is left for the next store, leaving out releases of this cycle
    assign slot_room[p] = |(slot_free & ~slot_write[p*OWN +: OWN]);

    always_ff @(posedge clk) begin
      if (push_store[p]) begin
        held_slot[p] <= slot_target;
      end
    end

    // Offer a free entry to the port's next store, never the one taken now
    assign ack_free = ~ack_busy[p*OWN +: OWN] & ~ack_write[p*OWN +: OWN];

    assign ack_write[p*OWN]     = take[p] && !ack_index[p];
    assign ack_write[p*OWN + 1] = take[p] && ack_index[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ack_available[p] <= 1'b0;
        ack_index[p]     <= 1'b0;
      end else begin
        ack_available[p] <= |ack_free;
        ack_index[p]     <= !ack_free[0];
      end
    end

    // Check that only free slots are loaded, and that a store leaves only with a free entry
    assert property (@(posedge clk) 1'b1 |=> !rst_n || !(push_store[p] && (&slot_busy[p*OWN +: OWN])));
    assert property (@(posedge clk) 1'b1 |=> !rst_n || !(|(slot_load[p*OWN +: OWN] & slot_busy[p*OWN +: OWN])));
    assert property (@(posedge clk) 1'b1 |=>
                     !rst_n || !(take[p] && (!ack_available[p] || ack_busy[p*OWN + int'(ack_index[p])])));
  end

  // Hold each slot from the store's arrival until L2 takes it or it is denied
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    localparam int PORT = i / OWN;

    logic              slot_clk;
    logic [DATA_W-1:0] data_value;
    logic [MASK_W-1:0] mask_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy[i] <= 1'b0;
      end else if (slot_write[i]) begin
        slot_busy[i] <= 1'b1;
      end else if (slot_release[i]) begin
        slot_busy[i] <= 1'b0;
      end
    end

    l1d_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_value <= pin_wdata[PORT*DATA_W +: DATA_W];
      mask_value <= pin_wmask[PORT*MASK_W +: MASK_W];
    end

    assign data[i] = data_value;
    assign mask[i] = mask_value;
  end

  // Hold each acknowledgement from the store's departure until it is sent
  for (genvar i = 0; i < ACKS; i++) begin : g_ack
    localparam int PORT = i / OWN;

    logic                ack_clk;
    logic [RTAG_W-1:0]   tag_value;
    logic [NUMBER_W-1:0] number_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ack_busy[i] <= 1'b0;
        ack_done[i] <= 1'b0;
      end else if (ack_write[i]) begin
        ack_busy[i] <= 1'b1;
        ack_done[i] <= 1'b0;
      end else if (ack_launch[i]) begin
        ack_busy[i] <= 1'b0;
        ack_done[i] <= 1'b0;
      end else if (ack_accepted[i] || ack_denied[i]) begin
        ack_done[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (ack_accepted[i] || ack_denied[i]) begin
        ack_fault[i] <= ack_denied[i];
      end
    end

    l1d_clock_gate u_gate (
      .clk       (clk),
      .enable    (ack_write[i]),
      .scan_en   (scan_en),
      .gated_clk (ack_clk)
    );

    always_ff @(posedge ack_clk) begin
      tag_value    <= head_tag[PORT*RTAG_W +: RTAG_W];
      number_value <= head_number[PORT*NUMBER_W +: NUMBER_W];
    end

    assign ack_tag[i*RTAG_W +: RTAG_W]        = tag_value;
    assign ack_number[i*NUMBER_W +: NUMBER_W] = number_value;
    assign ack_pending[i]                     = ack_busy[i] && ack_done[i];
    assign ack_status[i*2 +: 2]               = ack_fault[i] ? STATUS_FAULT : STATUS_OK;
  end

  // Read the slot of the issued store, and of the store sent to L2
  always_comb begin
    issue_data = '0;
    issue_mask = '0;
    read_data  = '0;
    read_mask  = '0;
    for (int i = 0; i < SLOTS; i++) begin
      issue_data = issue_data | (data[i] & {DATA_W{issue_slot == SLOT_W'(i)}});
      issue_mask = issue_mask | (mask[i] & {MASK_W{issue_slot == SLOT_W'(i)}});
      read_data  = read_data | (data[i] & {DATA_W{read_select[i]}});
      read_mask  = read_mask | (mask[i] & {MASK_W{read_select[i]}});
    end
  end

  // Check that every release and outcome finds its slot or entry in use
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(|(slot_release & ~slot_busy)));
  assert property (@(posedge clk) 1'b1 |=>
                   !rst_n || !(|((ack_accepted | ack_denied) & ~(ack_busy & ~ack_done))));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(|(ack_launch & ~ack_pending)));

endmodule

// Store data buffer
module l1d_store_buffer
  import l1d_pkg::*;
#(
  parameter int SLOTS  = 8,
  parameter int SLOT_W = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // allocation at store issue
  output logic                      slot_available,
  output logic [SLOT_W-1:0]         slot_index,
  input  logic                      store_issue,
  input  logic                      store_offer,
  input  logic [1:0]                store_issue_port,
  input  logic [RTAG_W-1:0]         store_issue_tag,
  input  logic [NUMBER_W-1:0]       store_issue_number,
  input  logic [DATA_W-1:0]         store_issue_data,
  input  logic [MASK_W-1:0]         store_issue_mask,

  // data for the L2 request
  input  logic [SLOTS-1:0]          read_select,
  output logic [DATA_W-1:0]         read_data,
  output logic [MASK_W-1:0]         read_mask,

  // outcome of the store
  input  logic [SLOTS-1:0]          accepted,
  input  logic [SLOTS-1:0]          denied,

  // acknowledgements
  output logic [SLOTS-1:0]          ack_pending,
  output logic [SLOTS*2-1:0]        ack_port,
  output logic [SLOTS*RTAG_W-1:0]   ack_tag,
  output logic [SLOTS*2-1:0]        ack_status,
  output logic [SLOTS*NUMBER_W-1:0] ack_number,
  input  logic [SLOTS-1:0]          ack_launch
);

  logic [SLOTS-1:0]    busy;
  logic [SLOTS-1:0]    done;
  logic [SLOTS-1:0]    fault;
  logic [DATA_W-1:0]   data   [SLOTS];
  logic [MASK_W-1:0]   mask   [SLOTS];
  logic [SLOTS-1:0]    candidate;
  logic [SLOT_W-1:0]   next_index;

  // Pick the next free slot, never the one offered now
  assign candidate = ~busy & ~(SLOTS'(1) << slot_index);

  always_comb begin
    next_index = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (candidate[i]) begin
        next_index = SLOT_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_available <= 1'b0;
      slot_index     <= '0;
    end else begin
      slot_available <= |candidate;
      slot_index     <= next_index;
    end
  end

  // Keep each slot until its acknowledgement is launched
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic write;
    logic offer;
    logic slot_clk;

    assign write = store_issue && (slot_index == SLOT_W'(i));
    assign offer = store_offer && (slot_index == SLOT_W'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[i] <= 1'b0;
        done[i] <= 1'b0;
      end else if (write) begin
        busy[i] <= 1'b1;
        done[i] <= 1'b0;
      end else if (ack_launch[i]) begin
        busy[i] <= 1'b0;
        done[i] <= 1'b0;
      end else if (accepted[i] || denied[i]) begin
        done[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (accepted[i] || denied[i]) begin
        fault[i] <= denied[i];
      end
    end

    l1d_clock_gate u_gate (
      .clk       (clk),
      .enable    (offer),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [DATA_W-1:0]   data_value;
    logic [MASK_W-1:0]   mask_value;
    logic [1:0]          port_value;
    logic [RTAG_W-1:0]   tag_value;
    logic [NUMBER_W-1:0] number_value;

    always_ff @(posedge slot_clk) begin
      data_value   <= store_issue_data;
      mask_value   <= store_issue_mask;
      port_value   <= store_issue_port;
      tag_value    <= store_issue_tag;
      number_value <= store_issue_number;
    end

    assign ack_port[i*2 +: 2]                 = port_value;
    assign ack_tag[i*RTAG_W +: RTAG_W]        = tag_value;
    assign ack_number[i*NUMBER_W +: NUMBER_W] = number_value;

    assign data[i] = data_value;
    assign mask[i] = mask_value;

    assign ack_pending[i]        = busy[i] && done[i];
    assign ack_status[i*2 +: 2]  = fault[i] ? STATUS_FAULT : STATUS_OK;
  end

  // Read through a one-hot select
  always_comb begin
    read_data = '0;
    read_mask = '0;
    for (int i = 0; i < SLOTS; i++) begin
      read_data = read_data | (data[i] & {DATA_W{read_select[i]}});
      read_mask = read_mask | (mask[i] & {MASK_W{read_select[i]}});
    end
  end

  // Check that a store is issued only into a free slot
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store_issue && (!slot_available || busy[slot_index])));
    end
  end

endmodule

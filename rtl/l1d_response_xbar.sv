// Response crossbar and port response registers
module l1d_response_xbar
  import l1d_pkg::*;
#(
  parameter int ACKS  = 8,
  parameter int ACK_W = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // bank load responses
  input  logic [BANKS-1:0]          bank_valid,
  input  logic [BANKS*2-1:0]        bank_port,
  input  logic [BANKS*RTAG_W-1:0]   bank_tag,
  input  logic [BANKS*DATA_W-1:0]   bank_data,
  input  logic [BANKS*2-1:0]        bank_status,

  // load grants in C1, with the bank of each
  input  logic [PORTS-1:0]          load_grant,
  input  logic [PORTS*2-1:0]        load_bank,
  output logic [PORTS-1:0]          block_load,

  // miss responses
  output logic [PORTS-1:0]          response_open,
  input  logic [PORTS-1:0]          response_pending,
  input  logic [PORTS-1:0]          response_next,
  input  logic                      response_valid,
  input  logic [1:0]                response_port,
  input  logic [RTAG_W-1:0]         response_tag,
  input  logic [1:0]                response_status,
  input  logic [DATA_W-1:0]         response_data,

  // store acknowledgements, two entries a port in port order
  input  logic [ACKS-1:0]          ack_pending,
  input  logic [ACKS*RTAG_W-1:0]   ack_tag,
  input  logic [ACKS*2-1:0]        ack_status,
  input  logic [ACKS*NUMBER_W-1:0] ack_number,
  output logic [ACKS-1:0]          ack_launch,

  // control and refusal acknowledgements
  input  logic [PORTS-1:0]          misc_valid,
  input  logic [PORTS*RTAG_W-1:0]   misc_tag,
  input  logic [PORTS*2-1:0]        misc_status,
  output logic [PORTS-1:0]          misc_launch,

  // ends of in-flight requests
  output logic [PORTS-1:0]          dec_valid,
  output logic [PORTS*NUMBER_W-1:0] dec_number,

  // port responses
  output logic [PORTS-1:0]          rsp_valid,
  output logic [PORTS*DATA_W-1:0]   rsp_data,
  output logic [PORTS*RTAG_W-1:0]   rsp_tag,
  output logic [PORTS*2-1:0]        rsp_status
);

  localparam int LAG        = 5;
  localparam int WAIT_LIMIT = 4;

  logic [PORTS-1:0]     grant_lag  [LAG];
  logic [1:0]           bank_lag   [LAG][PORTS];

  logic [PORTS-1:0]     ack_valid;
  logic [RTAG_W-1:0]    ack_out_tag    [PORTS];
  logic [1:0]           ack_out_status [PORTS];
  logic [PORTS-1:0]     ack_out_store;
  logic [NUMBER_W-1:0]  ack_out_number [PORTS];
  logic [ACKS-1:0]      ack_choice     [PORTS];
  logic [PORTS-1:0]     ack_taken;
  logic [PORTS-1:0]     miss_hold;

  // Follow each load grant to its response slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < LAG; k++) begin
        grant_lag[k] <= '0;
      end
    end else begin
      grant_lag[0] <= load_grant;
      for (int k = 1; k < LAG; k++) begin
        grant_lag[k] <= grant_lag[k-1];
      end
    end
  end

  // Follow the bank of each load grant, so that the response selects are ready ahead of the data
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      bank_lag[0][p] <= load_bank[p*2 +: 2];
      for (int k = 1; k < LAG; k++) begin
        bank_lag[k][p] <= bank_lag[k-1][p];
      end
    end
  end

  // A miss response launched now lands three cycles later
  // A port whose acknowledgement has lost its slot to a miss response takes no new miss
  // response until the acknowledgement is out, so at most three go ahead of it.
  assign response_open = ~grant_lag[1] & ~miss_hold;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [ACKS-1:0]     own_ack;
    logic [ACKS-1:0]     ack_upper;
    logic [ACKS-1:0]     ack_source;
    logic [ACKS-1:0]     ack_pick;
    logic [ACK_W-1:0]    ack_pointer;
    logic                misc_turn;
    logic                ack_waiting;
    logic                slot_free;
    logic                take_store;
    logic                take_misc;
    logic [BANKS-1:0]    bank_hit;
    logic [BANKS-1:0]    route;
    logic                expect_hit;
    logic                hit;
    logic                miss_land;
    logic                top_land;
    logic [DATA_W-1:0]   hit_data;
    logic [RTAG_W-1:0]   hit_tag;
    logic [1:0]          hit_status;
    logic [RTAG_W-1:0]   pick_tag;
    logic [1:0]          pick_status;
    logic [NUMBER_W-1:0] pick_number;
    logic                pending;
    logic [2:0]          wait_count;
    logic                data_clk;
    logic [DATA_W-1:0]   data_value;

    // Choose a store or control acknowledgement for the next slot
    for (genvar i = 0; i < ACKS; i++) begin : g_slot
      assign own_ack[i] = ack_pending[i] && ((i * PORTS / ACKS) == p);
    end

    // Take the port's acknowledgements round-robin
    assign ack_upper  = own_ack & ({ACKS{1'b1}} << ack_pointer);
    assign ack_source = (|ack_upper) ? ack_upper : own_ack;

    always_comb begin
      ack_pick    = '0;
      pick_tag    = '0;
      pick_status = '0;
      pick_number = '0;
      for (int i = ACKS - 1; i >= 0; i--) begin
        if (ack_source[i]) begin
          ack_pick    = ACKS'(1) << i;
          pick_tag    = ack_tag[i*RTAG_W +: RTAG_W];
          pick_status = ack_status[i*2 +: 2];
          pick_number = ack_number[i*NUMBER_W +: NUMBER_W];
        end
      end
    end

    // Alternate store and control acknowledgements when both wait
    assign ack_waiting    = (|own_ack) || misc_valid[p];
    assign slot_free      = !grant_lag[3][p] && !response_next[p];
    assign take_misc      = slot_free && misc_valid[p] && (!(|own_ack) || misc_turn);
    assign take_store     = slot_free && (|own_ack) && !take_misc;
    assign misc_launch[p] = take_misc;
    assign ack_choice[p]  = ack_pick;
    assign ack_taken[p]   = take_store;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ack_pointer  <= '0;
        misc_turn    <= 1'b0;
        miss_hold[p] <= 1'b0;
      end else begin
        if (take_store) begin
          for (int i = 0; i < ACKS; i++) begin
            if (ack_pick[i]) begin
              ack_pointer <= ACK_W'(i + 1);
            end
          end
        end
        if (take_misc) begin
          misc_turn <= 1'b0;
        end else if (take_store && misc_valid[p]) begin
          misc_turn <= 1'b1;
        end
        if (take_store || take_misc) begin
          miss_hold[p] <= 1'b0;
        end else if (ack_waiting && response_next[p]) begin
          miss_hold[p] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ack_valid[p]     <= 1'b0;
        ack_out_store[p] <= 1'b0;
      end else begin
        ack_valid[p]     <= take_store || take_misc;
        ack_out_store[p] <= take_store;
      end
    end

    always_ff @(posedge clk) begin
      ack_out_tag[p]    <= take_store ? pick_tag : misc_tag[p*RTAG_W +: RTAG_W];
      ack_out_status[p] <= take_store ? pick_status : misc_status[p*2 +: 2];
      ack_out_number[p] <= pick_number;
    end

    // Select the bank that this port's load was granted five cycles ago
    // The select comes from the grant history, not from the bank's outputs, so only the
    // data itself crosses the crossbar late. A load that missed loads the bank's idle outputs
    // into the data register, which is not valid in that cycle.
    assign expect_hit = grant_lag[LAG-1][p];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign route[b]    = expect_hit && (bank_lag[LAG-1][p] == 2'(b));
      assign bank_hit[b] = bank_valid[b] && (bank_port[b*2 +: 2] == 2'(p));
    end

    always_comb begin
      hit_data   = '0;
      hit_tag    = '0;
      hit_status = '0;
      hit        = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        hit_data   = hit_data | (bank_data[b*DATA_W +: DATA_W] & {DATA_W{route[b]}});
        hit_tag    = hit_tag | (bank_tag[b*RTAG_W +: RTAG_W] & {RTAG_W{route[b]}});
        hit_status = hit_status | (bank_status[b*2 +: 2] & {2{route[b]}});
        hit        = hit || (bank_valid[b] && route[b]);
      end
    end

    assign miss_land = response_valid && (response_port == 2'(p));
    assign top_land  = miss_land || ack_valid[p];

    // Register the port response
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_valid[p] <= 1'b0;
      end else begin
        rsp_valid[p] <= hit || top_land;
      end
    end

    always_ff @(posedge clk) begin
      if (expect_hit) begin
        rsp_tag[p*RTAG_W +: RTAG_W] <= hit_tag;
      end else if (miss_land) begin
        rsp_tag[p*RTAG_W +: RTAG_W] <= response_tag;
      end else begin
        rsp_tag[p*RTAG_W +: RTAG_W] <= ack_out_tag[p];
      end
    end

    // Hold the status at OK between responses
    // The status is a control output, so it is reset and never left unknown.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_status[p*2 +: 2] <= STATUS_OK;
      end else if (hit) begin
        rsp_status[p*2 +: 2] <= hit_status;
      end else if (miss_land) begin
        rsp_status[p*2 +: 2] <= response_status;
      end else if (ack_valid[p]) begin
        rsp_status[p*2 +: 2] <= ack_out_status[p];
      end else begin
        rsp_status[p*2 +: 2] <= STATUS_OK;
      end
    end

    l1d_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (expect_hit || top_land),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (expect_hit) begin
        data_value <= hit_data;
      end else if (miss_land && (response_status == STATUS_OK)) begin
        data_value <= response_data;
      end else begin
        data_value <= '0;
      end
    end

    assign rsp_data[p*DATA_W +: DATA_W] = data_value;

    // End the request of an acknowledged store
    assign dec_valid[p]                       = ack_valid[p] && ack_out_store[p];
    assign dec_number[p*NUMBER_W +: NUMBER_W] = ack_out_number[p];

    // Block load grants once a top response has waited too long
    assign pending = response_pending[p] || (|own_ack) || misc_valid[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_count    <= '0;
        block_load[p] <= 1'b0;
      end else if (top_land || !pending) begin
        wait_count    <= '0;
        block_load[p] <= 1'b0;
      end else begin
        if (wait_count != 3'(WAIT_LIMIT)) begin
          wait_count <= wait_count + 3'd1;
        end
        block_load[p] <= (wait_count >= 3'(WAIT_LIMIT - 1));
      end
    end

    // Check that a bank response lands only in its reserved slot
    assert property (@(posedge clk) 1'b1 |=> !rst_n || !(|(bank_hit & ~route)));
    assert property (@(posedge clk) 1'b1 |=> !rst_n || !(expect_hit && top_land));
    assert property (@(posedge clk) 1'b1 |=> !rst_n || !(miss_land && ack_valid[p]));
  end

  // Launch the chosen store acknowledgements
  always_comb begin
    ack_launch = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (ack_taken[p]) begin
        ack_launch = ack_launch | ack_choice[p];
      end
    end
  end

endmodule

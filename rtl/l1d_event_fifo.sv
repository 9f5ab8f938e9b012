// Bank event FIFO
module l1d_event_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 66,
  parameter int TOP_W = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [TOP_W-1:0] head_top,
  output logic [3:0]       count
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] after_ptr;
  logic [TOP_W-1:0] after_top;
  logic [3:0]       count_up;
  logic [3:0]       count_down;

  assign count_up   = count + 4'd1;
  assign count_down = count - 4'd1;

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      // Let the push, which comes late from the bank, only choose between prepared counts
      if (push) begin
        count <= pop ? count : count_up;
      end else begin
        count <= pop ? count_down : count;
      end
    end
  end

  // Store each entry behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    l1d_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_ptr == PTR_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  assign head_valid = (count != '0);

  // Read the head without indexing past the last entry
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_ptr == PTR_W'(i)}});
    end
  end

  // Keep the top bits of the head in a register of their own
  assign after_ptr = (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;

  always_comb begin
    after_top = '0;
    for (int i = 0; i < DEPTH; i++) begin
      after_top = after_top | (entry[i][WIDTH-1 -: TOP_W] & {TOP_W{after_ptr == PTR_W'(i)}});
    end
  end

  always_ff @(posedge clk) begin
    if (pop && (count > 4'd1)) begin
      head_top <= after_top;
    end else if (push && ((count == '0) || (pop && (count == 4'd1)))) begin
      head_top <= push_data[WIDTH-1 -: TOP_W];
    end
  end

  // Check against overflow and underflow
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(push && !pop && (count == 4'(DEPTH))));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(pop && (count == '0)));

endmodule

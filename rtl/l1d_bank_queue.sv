// Bank request queue of one port
module l1d_bank_queue
  import l1d_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH,
  parameter int WIDTH = 55
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head
);

  localparam int PTR_W   = (DEPTH > 4) ? 3 : ((DEPTH > 2) ? 2 : 1);
  localparam int COUNT_W = PTR_W + 1;

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic [WIDTH-1:0]   entry [1 << PTR_W];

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
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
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

  // Fill the unused rows of a depth that is not a power of two
  for (genvar i = DEPTH; i < (1 << PTR_W); i++) begin : g_unused
    assign entry[i] = '0;
  end

  assign head = entry[read_ptr];

  // Check against overflow and underflow
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(push && !pop && (count == COUNT_W'(DEPTH))));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(pop && (count == '0)));

endmodule

// Bank line state flops
module l1d_bank_state
  import l1d_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // C3 read, registered for C4
  input  logic [SET_W-1:0]          read_set,
  output logic [WAYS*SECTORS-1:0]   valid_row,
  output logic [WAYS*SECTORS-1:0]   pending_row,
  output logic [WAYS*SECTORS-1:0]   poison_row,
  output logic [2:0]                plru_row,

  // C4 write
  input  logic [SET_W-1:0]          write_set,
  input  logic                      row_write,
  input  logic [WAYS*SECTORS-1:0]   valid_next,
  input  logic [WAYS*SECTORS-1:0]   pending_next,
  input  logic [WAYS*SECTORS-1:0]   poison_next,
  input  logic [2:0]                plru_next,
  input  logic                      inv_all
);

  localparam int ROW_W = WAYS * SECTORS;

  logic [ROW_W-1:0] valid   [SETS];
  logic [ROW_W-1:0] pending [SETS];
  logic [ROW_W-1:0] poison  [SETS];
  logic [2:0]       plru    [SETS];
  logic             forward;

  // Write the set at the end of C4
  // Invalidate-all clears every valid bit and poisons every pending sector.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (!rst_n) begin
        valid[s]   <= '0;
        pending[s] <= '0;
        poison[s]  <= '0;
        plru[s]    <= '0;
      end else if (inv_all) begin
        valid[s]  <= '0;
        poison[s] <= poison[s] | pending[s];
      end else if (row_write && (write_set == SET_W'(s))) begin
        valid[s]   <= valid_next;
        pending[s] <= pending_next;
        poison[s]  <= poison_next;
        plru[s]    <= plru_next;
      end
    end
  end

  // Read the set in C3 and register it for C4
  // The op in C4 writes its set at the same edge, so its update is forwarded
  // here. Each op then sees every earlier op's update.
  assign forward = row_write && (write_set == read_set);

  always_ff @(posedge clk) begin
    if (forward) begin
      valid_row   <= valid_next;
      pending_row <= pending_next;
      poison_row  <= poison_next;
      plru_row    <= plru_next;
    end else if (inv_all) begin
      valid_row   <= '0;
      pending_row <= pending[read_set];
      poison_row  <= poison[read_set] | pending[read_set];
      plru_row    <= plru[read_set];
    end else begin
      valid_row   <= valid[read_set];
      pending_row <= pending[read_set];
      poison_row  <= poison[read_set];
      plru_row    <= plru[read_set];
    end
  end

endmodule

// Bank sweep engine
module l1d_bank_sweep
  import l1d_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sweep_start,
  input  logic [NUMBER_W-1:0] sweep_number,
  input  logic                sweep_force,
  input  logic                slot_busy,
  output logic                step,
  output logic [SET_W-1:0]    step_set,
  output logic [NUMBER_W-1:0] step_number,
  output logic                sweep_done
);

  logic active;
  logic last_c3;
  logic last_c4;

  // Step in an idle slot or when forced
  assign step = active && (sweep_force || !slot_busy);

  // Walk the sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active   <= 1'b0;
      step_set <= '0;
    end else if (sweep_start) begin
      active   <= 1'b1;
      step_set <= '0;
    end else if (step) begin
      active   <= (step_set != SET_W'(SETS - 1));
      step_set <= step_set + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      step_number <= sweep_number;
    end
  end

  // Pulse done once the last set has passed C4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_c3    <= 1'b0;
      last_c4    <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      last_c3    <= step && (step_set == SET_W'(SETS - 1));
      last_c4    <= last_c3;
      sweep_done <= last_c4;
    end
  end

endmodule

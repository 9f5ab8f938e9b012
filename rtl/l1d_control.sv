// Control packets and sweep scheduler
module l1d_control
  import l1d_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // port heads
  input  logic [PORTS-1:0]        head_valid,
  input  logic [PORTS*2-1:0]      head_op,
  input  logic [PORTS*RTAG_W-1:0] head_tag,
  input  logic [1:0]              head_command,
  input  logic [3:0]              head_value,
  input  logic                    head_mapped,
  input  logic [NUMBER_W-1:0]     head_number,
  output logic [PORTS-1:0]        pop,

  // context table
  input  logic                    context_busy,
  input  logic                    recycle_starting,
  output logic                    control_busy,
  output logic                    inv_space_request,
  output logic [NUMBER_W-1:0]     inv_space_number,
  input  logic                    inv_space_done,
  input  logic                    sweep_request,
  input  logic [NUMBER_W-1:0]     sweep_request_number,
  output logic                    sweep_complete,

  // scheduler
  output logic                    inv_all_request,
  input  logic                    inv_all_issued,
  output logic [BANKS-1:0]        force_request,
  input  logic [BANKS-1:0]        force_issued,
  input  logic [BANKS-1:0]        slot_busy,

  // banks
  output logic                    sweep_start,
  output logic [NUMBER_W-1:0]     sweep_number,
  input  logic [BANKS-1:0]        sweep_done,

  // acknowledgements
  output logic [PORTS-1:0]        misc_valid,
  output logic [PORTS*RTAG_W-1:0] misc_tag,
  output logic [PORTS*2-1:0]      misc_status,
  input  logic [PORTS-1:0]        misc_launch
);

  typedef enum logic [1:0] {
    CONTROL_IDLE,
    CONTROL_INV_ALL,
    CONTROL_INV_SPACE
  } control_t;

  control_t         state;
  logic [3:0]       interval;
  logic [3:0]       interval_value;
  logic [PORTS-1:0] refuse;
  logic [PORTS-1:0] answer;
  logic [PORTS-1:0] answer_refused;
  logic             packet;
  logic             start_inv_all;
  logic             start_inv_space;
  logic             finish;
  logic             set_interval;
  logic             unmapped_space;

  logic [BANKS-1:0] model_active;
  logic [SET_W-1:0] model_set    [BANKS];
  logic [3:0]       busy_run     [BANKS];
  logic [BANKS-1:0] done_seen;
  logic             sweeping;

  // Refuse reserved operations and control packets on ports 1 to 3
  for (genvar p = 0; p < PORTS; p++) begin : g_refuse
    logic [1:0] op;

    assign op = head_op[p*2 +: 2];

    if (p == 0) begin : g_port0
      assign refuse[p] = head_valid[p] && ((op == OP_RESERVED) || ((op == OP_CONTROL) && (head_command == CTL_RESERVED)));
    end else begin : g_other
      assign refuse[p] = head_valid[p] && ((op == OP_RESERVED) || (op == OP_CONTROL));
    end
  end

  // Carry out the packet at the head of port 0
  assign packet          = head_valid[0] && (head_op[1:0] == OP_CONTROL) && !misc_valid[0];
  assign set_interval    = packet && (state == CONTROL_IDLE) && (head_command == CTL_SWEEP_INTERVAL);
  assign unmapped_space  = packet && (state == CONTROL_IDLE) && (head_command == CTL_INVALIDATE_SPACE) && !head_mapped;
  assign start_inv_all   = packet && (state == CONTROL_IDLE) && (head_command == CTL_INVALIDATE_ALL)
                        && !context_busy && !recycle_starting;
  assign start_inv_space = packet && (state == CONTROL_IDLE) && (head_command == CTL_INVALIDATE_SPACE)
                        && head_mapped && !context_busy && !recycle_starting;
  assign finish          = ((state == CONTROL_INV_ALL) && inv_all_issued)
                        || ((state == CONTROL_INV_SPACE) && inv_space_done);

  assign inv_all_request   = (state == CONTROL_INV_ALL);
  assign control_busy      = (state == CONTROL_INV_ALL);

  // Pass the invalidate-one-space request on through a register, which keeps the lookup off the context table's state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_space_request <= 1'b0;
    end else begin
      inv_space_request <= start_inv_space;
    end
  end

  always_ff @(posedge clk) begin
    if (start_inv_space) begin
      inv_space_number <= head_number;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CONTROL_IDLE;
    end else if (start_inv_all) begin
      state <= CONTROL_INV_ALL;
    end else if (start_inv_space) begin
      state <= CONTROL_INV_SPACE;
    end else if (finish) begin
      state <= CONTROL_IDLE;
    end
  end

  // Take 0 and values above 8 as 8
  assign interval_value = ((head_value == 4'd0) || (head_value > 4'd8)) ? 4'd8 : head_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval <= 4'd8;
    end else if (set_interval) begin
      interval <= interval_value;
    end
  end

  // Answer refusals and finished packets
  for (genvar p = 0; p < PORTS; p++) begin : g_answer
    if (p == 0) begin : g_port0
      assign answer_refused[p] = refuse[p] && !misc_valid[p] && (state == CONTROL_IDLE);
      assign answer[p]         = answer_refused[p] || set_interval || unmapped_space || finish;
    end else begin : g_other
      assign answer_refused[p] = refuse[p] && !misc_valid[p];
      assign answer[p]         = answer_refused[p];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        misc_valid[p] <= 1'b0;
      end else if (answer[p]) begin
        misc_valid[p] <= 1'b1;
      end else if (misc_launch[p]) begin
        misc_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (answer[p]) begin
        misc_tag[p*RTAG_W +: RTAG_W] <= head_tag[p*RTAG_W +: RTAG_W];
        misc_status[p*2 +: 2]        <= answer_refused[p] ? STATUS_REFUSED : STATUS_OK;
      end
    end
  end

  assign pop = answer;

  // Start a sweep in every bank and wait for all of them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_start    <= 1'b0;
      sweeping       <= 1'b0;
      done_seen      <= '0;
      sweep_complete <= 1'b0;
    end else begin
      sweep_start    <= sweep_request;
      sweep_complete <= 1'b0;
      if (sweep_request) begin
        sweeping  <= 1'b1;
        done_seen <= '0;
      end else if (sweeping) begin
        if (&(done_seen | sweep_done)) begin
          sweeping       <= 1'b0;
          sweep_complete <= 1'b1;
        end
        done_seen <= done_seen | sweep_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_request) begin
      sweep_number <= sweep_request_number;
    end
  end

  // Follow each bank sweep and force a step after interval - 1 busy slots
  // Both outcomes of this cycle's slot are prepared, since whether it steps is known late.
  for (genvar b = 0; b < BANKS; b++) begin : g_force
    logic       step;
    logic       last;
    logic [3:0] run_busy;
    logic       force_busy;
    logic       force_step;

    assign step       = model_active[b] && (force_issued[b] || !slot_busy[b]);
    assign last       = (model_set[b] == SET_W'(SETS - 1));
    assign run_busy   = (busy_run[b] == 4'd15) ? busy_run[b] : busy_run[b] + 4'd1;
    assign force_busy = model_active[b] && ((run_busy + 4'd1) >= interval);
    assign force_step = !last && (interval == 4'd1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        model_active[b]  <= 1'b0;
        model_set[b]     <= '0;
        busy_run[b]      <= '0;
        force_request[b] <= 1'b0;
      end else if (sweep_request) begin
        model_active[b]  <= 1'b1;
        model_set[b]     <= '0;
        busy_run[b]      <= '0;
        force_request[b] <= (interval == 4'd1);
      end else if (step) begin
        model_active[b]  <= !last;
        model_set[b]     <= model_set[b] + 1'b1;
        busy_run[b]      <= '0;
        force_request[b] <= force_step;
      end else begin
        busy_run[b]      <= run_busy;
        force_request[b] <= force_busy;
      end
    end

    // Check that a step is forced only while the bank sweeps
    assert property (@(posedge clk) 1'b1 |=> !rst_n || !(force_issued[b] && !model_active[b]));
  end

endmodule

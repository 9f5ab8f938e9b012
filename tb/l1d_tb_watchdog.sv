// Run watchdog
module l1d_tb_watchdog
  import l1d_tb_pkg::*;
  import l1d_tb_env_pkg::*;
(
  input logic clk
);

  always @(posedge clk) begin
    if (env.cycle > env.cycle_limit)
      env.abort($sformatf("watchdog: run passed its limit of %0d cycles", env.cycle_limit));
    if (env.judge && env.queued() + env.board.open_count() > 0 && env.cycle - env.board.last_progress > env.stall_limit)
      env.abort($sformatf("watchdog: no transfer or response for %0d cycles with %0d requests open and %0d queued",
                          env.stall_limit, env.board.open_count(), env.queued()));
    if (env.board.errors >= env.board.error_limit)
      env.abort("stopped after too many errors");
  end

endmodule

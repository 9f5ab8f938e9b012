// Response port monitor
module l1d_tb_response_monitor
  import l1d_tb_pkg::*;
  import l1d_tb_env_pkg::*;
#(
  parameter int PORT = 0
) (
  input logic clk,
  input logic rst_n,
  l1d_tb_port_if bus
);

  always @(posedge clk) begin
    if (env.judge && rst_n) begin
      if (bus.rsp_valid === 1'b1) begin
        if ($isunknown({bus.rsp_tag, bus.rsp_status, bus.rsp_data}))
          env.board.fail($sformatf("port %0d: response with unknown tag, status or data", PORT));
        else begin
          if (env.trace)
            $display("[%0d] port %0d response tag %02h status %0d data %064h", env.cycle, PORT, bus.rsp_tag,
                     bus.rsp_status, bus.rsp_data);
          env.board.check_response(PORT, bus.rsp_tag, bus.rsp_status, bus.rsp_data, env.cycle);
        end
      end else if (bus.rsp_valid !== 1'b0) begin
        env.board.fail($sformatf("port %0d: response valid is unknown", PORT));
      end
      if (bus.ready !== 1'b0 && bus.ready !== 1'b1)
        env.board.fail($sformatf("port %0d: request ready is unknown", PORT));
    end
  end

endmodule

// L1D testbench top
`timescale 1ns/1ps

module l1d_tb;
  import l1d_tb_pkg::*;
  import l1d_tb_env_pkg::*;

  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n;
  logic        test_mode;
  logic        clk_stop;
  logic        dut_clk;
  logic [39:0] scan_out;
  real         period_ns = 0.952;

  l1d_tb_port_if port_bus[PORTS] ();
  l1d_tb_l2_if   l2_bus ();

  // Generate clk from +period_ns and scan_clk at 100 MHz
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial
    forever #5.0 scan_clk = ~scan_clk;

  // The runs stop the functional clock at the pin while the root runs on scan_clk
  assign dut_clk = clk && !clk_stop;

  // Edge count, stable from one falling edge to the next
  always @(negedge clk) begin
    env.cycle++;
    env.board.cycle = env.cycle;
  end

  l1d dut (
    .clk           (dut_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (40'b0),
    .scan_out      (scan_out),
    .req0_valid    (port_bus[0].valid),
    .req0_ready    (port_bus[0].ready),
    .req0_op       (port_bus[0].op),
    .req0_vaddr    (port_bus[0].vaddr),
    .req0_gid      (port_bus[0].gid),
    .req0_wdata    (port_bus[0].wdata),
    .req0_wmask    (port_bus[0].wmask),
    .req0_tag      (port_bus[0].tag),
    .rsp0_valid    (port_bus[0].rsp_valid),
    .rsp0_data     (port_bus[0].rsp_data),
    .rsp0_tag      (port_bus[0].rsp_tag),
    .rsp0_status   (port_bus[0].rsp_status),
    .req1_valid    (port_bus[1].valid),
    .req1_ready    (port_bus[1].ready),
    .req1_op       (port_bus[1].op),
    .req1_vaddr    (port_bus[1].vaddr),
    .req1_gid      (port_bus[1].gid),
    .req1_wdata    (port_bus[1].wdata),
    .req1_wmask    (port_bus[1].wmask),
    .req1_tag      (port_bus[1].tag),
    .rsp1_valid    (port_bus[1].rsp_valid),
    .rsp1_data     (port_bus[1].rsp_data),
    .rsp1_tag      (port_bus[1].rsp_tag),
    .rsp1_status   (port_bus[1].rsp_status),
    .req2_valid    (port_bus[2].valid),
    .req2_ready    (port_bus[2].ready),
    .req2_op       (port_bus[2].op),
    .req2_vaddr    (port_bus[2].vaddr),
    .req2_gid      (port_bus[2].gid),
    .req2_wdata    (port_bus[2].wdata),
    .req2_wmask    (port_bus[2].wmask),
    .req2_tag      (port_bus[2].tag),
    .rsp2_valid    (port_bus[2].rsp_valid),
    .rsp2_data     (port_bus[2].rsp_data),
    .rsp2_tag      (port_bus[2].rsp_tag),
    .rsp2_status   (port_bus[2].rsp_status),
    .req3_valid    (port_bus[3].valid),
    .req3_ready    (port_bus[3].ready),
    .req3_op       (port_bus[3].op),
    .req3_vaddr    (port_bus[3].vaddr),
    .req3_gid      (port_bus[3].gid),
    .req3_wdata    (port_bus[3].wdata),
    .req3_wmask    (port_bus[3].wmask),
    .req3_tag      (port_bus[3].tag),
    .rsp3_valid    (port_bus[3].rsp_valid),
    .rsp3_data     (port_bus[3].rsp_data),
    .rsp3_tag      (port_bus[3].rsp_tag),
    .rsp3_status   (port_bus[3].rsp_status),
    .l2_req_valid  (l2_bus.req_valid),
    .l2_req_ready  (l2_bus.req_ready),
    .l2_req_op     (l2_bus.req_op),
    .l2_req_addr   (l2_bus.req_addr),
    .l2_req_gid    (l2_bus.req_gid),
    .l2_req_id     (l2_bus.req_id),
    .l2_req_wdata  (l2_bus.req_wdata),
    .l2_req_wmask  (l2_bus.req_wmask),
    .l2_fill_valid (l2_bus.fill_valid),
    .l2_fill_ready (l2_bus.fill_ready),
    .l2_fill_id    (l2_bus.fill_id),
    .l2_fill_data  (l2_bus.fill_data),
    .l2_fill_perm  (l2_bus.fill_perm),
    .l2_fill_err   (l2_bus.fill_err)
  );

  // Port drivers and response monitors
  logic [PORTS-1:0]       req_valid;
  logic [PORTS-1:0]       req_ready;
  logic [PORTS-1:0][1:0]  req_op;
  logic [PORTS-1:0][48:0] req_vaddr;
  logic [PORTS-1:0][15:0] req_gid;
  logic [PORTS-1:0][7:0]  req_tag;
  logic [PORTS-1:0]       rsp_valid;
  logic [PORTS-1:0][7:0]  rsp_tag;
  logic [PORTS-1:0][1:0]  rsp_status;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    l1d_tb_port_driver #(.PORT(port)) u_driver (
      .clk   (clk),
      .rst_n (rst_n),
      .bus   (port_bus[port])
    );

    l1d_tb_response_monitor #(.PORT(port)) u_monitor (
      .clk   (clk),
      .rst_n (rst_n),
      .bus   (port_bus[port])
    );

    assign req_valid[port] = port_bus[port].valid;
    assign req_ready[port] = port_bus[port].ready;
    assign req_op[port] = port_bus[port].op;
    assign req_vaddr[port] = port_bus[port].vaddr;
    assign req_gid[port] = port_bus[port].gid;
    assign req_tag[port] = port_bus[port].tag;
    assign rsp_valid[port] = port_bus[port].rsp_valid;
    assign rsp_tag[port] = port_bus[port].rsp_tag;
    assign rsp_status[port] = port_bus[port].rsp_status;
  end

  l1d_tb_l2_model u_l2 (
    .clk   (clk),
    .rst_n (rst_n),
    .l2    (l2_bus)
  );

  l1d_tb_latency_monitor u_latency (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_vaddr     (req_vaddr),
    .req_gid       (req_gid),
    .req_tag       (req_tag),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_status    (rsp_status),
    .l2_req_valid  (l2_bus.req_valid),
    .l2_req_ready  (l2_bus.req_ready),
    .l2_req_op     (l2_bus.req_op),
    .l2_req_addr   (l2_bus.req_addr),
    .l2_req_gid    (l2_bus.req_gid),
    .l2_fill_valid (l2_bus.fill_valid)
  );

  l1d_tb_reset_checker u_reset_checker (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_ready     (req_ready),
    .rsp_valid     (rsp_valid),
    .l2_req_valid  (l2_bus.req_valid),
    .l2_fill_ready (l2_bus.fill_ready)
  );

  l1d_tb_watchdog u_watchdog (
    .clk (clk)
  );

  l1d_tb_runs u_runs (
    .clk           (clk),
    .scan_clk      (scan_clk),
    .req_ready     (req_ready),
    .l2_fill_ready (l2_bus.fill_ready),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .clk_stop      (clk_stop)
  );

endmodule

// Bank response register
module l1d_bank_response
  import l1d_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              c5_response,
  input  logic              c5_fault,
  input  logic [1:0]        c5_port,
  input  logic [RTAG_W-1:0] c5_tag,
  input  logic [DATA_W-1:0] read_data,
  output logic              rsp_valid,
  output logic [1:0]        rsp_port,
  output logic [RTAG_W-1:0] rsp_tag,
  output logic [DATA_W-1:0] rsp_data,
  output logic [1:0]        rsp_status
);

  logic data_clk;

  // Register the response valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= c5_response;
    end
  end

  // Register the requester and status
  always_ff @(posedge clk) begin
    rsp_port   <= c5_port;
    rsp_tag    <= c5_tag;
    rsp_status <= c5_fault ? STATUS_FAULT : STATUS_OK;
  end

  // Register the data, zero on a fault
  l1d_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (c5_response),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rsp_data <= c5_fault ? '0 : read_data;
  end

endmodule

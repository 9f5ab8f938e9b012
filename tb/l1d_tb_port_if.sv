// Load/store port and its response
interface l1d_tb_port_if;
  logic         valid;
  logic         ready;
  logic [1:0]   op;
  logic [48:0]  vaddr;
  logic [15:0]  gid;
  logic [255:0] wdata;
  logic [31:0]  wmask;
  logic [7:0]   tag;
  logic         rsp_valid;
  logic [255:0] rsp_data;
  logic [7:0]   rsp_tag;
  logic [1:0]   rsp_status;
endinterface

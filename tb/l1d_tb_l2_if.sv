// L2 request and fill ports
interface l1d_tb_l2_if;
  logic         req_valid;
  logic         req_ready;
  logic         req_op;
  logic [43:0]  req_addr;
  logic [15:0]  req_gid;
  logic [5:0]   req_id;
  logic [255:0] req_wdata;
  logic [31:0]  req_wmask;
  logic         fill_valid;
  logic         fill_ready;
  logic [5:0]   fill_id;
  logic [255:0] fill_data;
  logic [1:0]   fill_perm;
  logic         fill_err;
endinterface

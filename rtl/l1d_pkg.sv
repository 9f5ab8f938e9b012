// L1D shared widths and encodings
package l1d_pkg;

  // address fields
  localparam int ADDR_W      = 49;
  localparam int TAG_W       = 35;
  localparam int SET_W       = 5;
  localparam int SECTOR_W    = 2;
  localparam int BANK_W      = 2;
  localparam int WAY_W       = 2;
  localparam int GID_W       = 16;
  localparam int NUMBER_W    = 4;
  localparam int RTAG_W      = 8;
  localparam int PORTS       = 4;
  localparam int BANKS       = 4;
  localparam int WAYS        = 4;
  localparam int SETS        = 32;
  localparam int SECTORS     = 4;
  localparam int CONTEXTS    = 16;

  // data path
  localparam int DATA_W      = 256;
  localparam int MASK_W      = 32;
  localparam int SLICE_W     = 64;
  localparam int SLICES      = 4;
  localparam int L2_ADDR_W   = 44;
  localparam int L2_ID_W     = 6;
  localparam int MISS_ENTRIES = 64;

  // tag entry
  localparam int ENTRY_W     = 46;
  localparam int PARITY_W    = 5;
  localparam int ALLOC_REGS  = 4;
  localparam int ALLOC_W     = 2;

  // bank request queue depth per source port (accepted 2 to 8)
  localparam int QUEUE_DEPTH = 8;

  // request opcodes
  localparam logic [1:0] OP_LOAD    = 2'd0;
  localparam logic [1:0] OP_STORE   = 2'd1;
  localparam logic [1:0] OP_CONTROL = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // control commands in vaddr[1:0]
  localparam logic [1:0] CTL_INVALIDATE_ALL   = 2'd0;
  localparam logic [1:0] CTL_INVALIDATE_SPACE = 2'd1;
  localparam logic [1:0] CTL_SWEEP_INTERVAL   = 2'd2;
  localparam logic [1:0] CTL_RESERVED         = 2'd3;

  // response status
  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_L2_ERROR = 2'd1;
  localparam logic [1:0] STATUS_FAULT   = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // bank event kinds
  localparam logic [1:0] EVENT_READ_INSTALL = 2'd0;
  localparam logic [1:0] EVENT_READ         = 2'd1;
  localparam logic [1:0] EVENT_STORE        = 2'd2;
  localparam logic [1:0] EVENT_STORE_DENIED = 2'd3;

  // L2 request opcodes
  localparam logic L2_OP_READ  = 1'b0;
  localparam logic L2_OP_STORE = 1'b1;

  // tag entry parity: even parity over groups of 9, 8, 8, 8 and 8 bits
  function automatic logic [PARITY_W-1:0] entry_parity(input logic [40:0] bits);
    entry_parity[0] = ^bits[8:0];
    entry_parity[1] = ^bits[16:9];
    entry_parity[2] = ^bits[24:17];
    entry_parity[3] = ^bits[32:25];
    entry_parity[4] = ^bits[40:33];
  endfunction

endpackage

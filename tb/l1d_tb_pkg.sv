// Testbench types and helpers
package l1d_tb_pkg;

  localparam int PORTS       = 4;
  localparam int BANKS       = 4;
  localparam int SETS        = 32;
  localparam int SECTORS     = 4;
  localparam int CONTEXTS    = 16;
  localparam int FILL_IDS    = 64;
  localparam int HIT_LATENCY = 6;

  // request opcodes
  localparam bit [1:0] OP_LOAD     = 2'd0;
  localparam bit [1:0] OP_STORE    = 2'd1;
  localparam bit [1:0] OP_CONTROL  = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  // control commands in vaddr[1:0]
  localparam bit [1:0] COMMAND_INVALIDATE_ALL   = 2'd0;
  localparam bit [1:0] COMMAND_INVALIDATE_SPACE = 2'd1;
  localparam bit [1:0] COMMAND_SWEEP_INTERVAL   = 2'd2;
  localparam bit [1:0] COMMAND_RESERVED         = 2'd3;

  // response status
  localparam bit [1:0] STATUS_OK       = 2'd0;
  localparam bit [1:0] STATUS_L2_ERROR = 2'd1;
  localparam bit [1:0] STATUS_FAULT    = 2'd2;
  localparam bit [1:0] STATUS_REFUSED  = 2'd3;

  // {gid, vaddr[48:5]} and {gid, vaddr[48:7]}
  typedef bit [59:0] sector_key_t;
  typedef bit [57:0] line_key_t;

  // Mix a word (splitmix64 finalizer)
  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Build a virtual address from its fields
  function automatic bit [48:0] make_vaddr(bit [34:0] tag, int set, int bank, int sector);
    bit [4:0] set_bits;
    bit [1:0] bank_bits;
    bit [1:0] sector_bits;
    set_bits = set[4:0];
    bank_bits = bank[1:0];
    sector_bits = sector[1:0];
    return {tag, set_bits, bank_bits, sector_bits, 5'b0};
  endfunction

  function automatic sector_key_t sector_key(bit [15:0] gid, bit [48:0] vaddr);
    return {gid, vaddr[48:5]};
  endfunction

  function automatic line_key_t line_key(bit [15:0] gid, bit [48:0] vaddr);
    return {gid, vaddr[48:7]};
  endfunction

  // Contents of a sector that no store has touched
  function automatic bit [255:0] initial_data(sector_key_t key);
    bit [255:0] data;
    for (int word = 0; word < 4; word++)
      data[64*word +: 64] = mix64({key, word[3:0]} ^ 64'h5EC7_0D47_A000_0000);
    return data;
  endfunction

  // Apply a byte mask
  function automatic bit [255:0] merge_bytes(bit [255:0] old_data, bit [255:0] new_data, bit [31:0] mask);
    bit [255:0] result;
    result = old_data;
    for (int i = 0; i < 32; i++)
      if (mask[i])
        result[8*i +: 8] = new_data[8*i +: 8];
    return result;
  endfunction

  function automatic bit [255:0] mask_bits(bit [31:0] mask);
    bit [255:0] bits;
    for (int i = 0; i < 32; i++)
      bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  function automatic string op_name(bit [1:0] op);
    case (op)
      OP_LOAD:    return "load";
      OP_STORE:   return "store";
      OP_CONTROL: return "control";
      default:    return "reserved";
    endcase
  endfunction

  // Pseudo-random stream (xorshift64*), the same in every simulator
  class l1d_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed);
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1)
        return 0;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function int between(int low, int high);
      if (high <= low)
        return low;
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int word = 0; word < 4; word++)
        value[64*word +: 64] = next();
      return value;
    endfunction

    // Full masks, single bytes, runs and scattered bytes
    function bit [31:0] store_mask();
      bit [31:0] mask;
      int first;
      int length;
      case (below(5))
        0, 1: mask = '1;
        2: begin
          mask = '0;
          mask[below(32)] = 1'b1;
        end
        3: begin
          first = below(32);
          length = between(1, 32 - first);
          mask = '0;
          for (int i = first; i < first + length; i++)
            mask[i] = 1'b1;
        end
        default: begin
          mask = next();
          if (mask == 0)
            mask = 32'h0000_0001;
        end
      endcase
      return mask;
    endfunction
  endclass

  // One request, from its creation to its response
  class l1d_request;
    int         serial;
    int         port;
    bit [1:0]   op;
    bit [48:0]  vaddr;
    bit [15:0]  gid;
    bit [255:0] wdata;
    bit [31:0]  wmask;
    bit [7:0]   tag;
    int         gap;
    int         expect_status;
    string      label;

    bit         accepted;
    bit         done;
    longint     accept_cycle;
    longint     response_cycle;
    bit [1:0]   status;
    bit [255:0] data;

    // First version a load may return, or the version a store made
    int         version;
    bit         exact;
    bit         read_seen;
    longint     read_cycle;
    bit         sent;
    longint     sent_cycle;

    function new();
      serial = 0;
      port = 0;
      op = OP_LOAD;
      vaddr = '0;
      gid = '0;
      wdata = '0;
      wmask = '0;
      tag = '0;
      gap = 0;
      expect_status = -1;
      label = "";
      accepted = 0;
      done = 0;
      accept_cycle = 0;
      response_cycle = 0;
      status = '0;
      data = '0;
      version = 0;
      exact = 0;
      read_seen = 0;
      read_cycle = 0;
      sent = 0;
      sent_cycle = 0;
    endfunction

    function sector_key_t key();
      return sector_key(gid, vaddr);
    endfunction

    function line_key_t line();
      return line_key(gid, vaddr);
    endfunction

    function int bank();
      return int'(vaddr[8:7]);
    endfunction

    function int latency();
      return int'(response_cycle - accept_cycle - 1);
    endfunction

    function string describe();
      string text;
      text = $sformatf("#%0d %s port %0d tag %02h gid %04h vaddr %013h", serial, op_name(op), port, tag, gid, vaddr);
      if (op == OP_STORE)
        text = {text, $sformatf(" mask %08h", wmask)};
      if (op == OP_CONTROL)
        text = {text, $sformatf(" command %0d", vaddr[1:0])};
      if (label != "")
        text = {text, " (", label, ")"};
      if (accepted)
        text = {text, $sformatf(" accepted %0d", accept_cycle)};
      return text;
    endfunction
  endclass

endpackage

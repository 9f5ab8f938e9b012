// Load hit latency monitor
module l1d_tb_latency_monitor
  import l1d_tb_pkg::*;
  import l1d_tb_env_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic [PORTS-1:0]       req_valid,
  input logic [PORTS-1:0]       req_ready,
  input logic [PORTS-1:0][1:0]  req_op,
  input logic [PORTS-1:0][48:0] req_vaddr,
  input logic [PORTS-1:0][15:0] req_gid,
  input logic [PORTS-1:0][7:0]  req_tag,
  input logic [PORTS-1:0]       rsp_valid,
  input logic [PORTS-1:0][7:0]  rsp_tag,
  input logic [PORTS-1:0][1:0]  rsp_status,
  input logic                 l2_req_valid,
  input logic                 l2_req_ready,
  input logic                 l2_req_op,
  input logic [43:0]          l2_req_addr,
  input logic [15:0]          l2_req_gid,
  input logic                 l2_fill_valid
);

  typedef struct {
    bit          load;
    sector_key_t key;
    longint      accept;
    bit          quiet;
    bit          missed;
  } entry_t;

  entry_t    open_entries[int];
  int        backlog[BANKS];
  bit [15:0] recent_gids[$];
  longint    last_other = -1000;
  longint    last_l2_request = -1000;
  longint    last_fill = -1000;
  longint    last_release = 0;
  longint    idle_since = 0;
  bit        unsettled = 1;
  bit        in_reset = 1;
  int        measured = 0;

  initial
    for (int bank = 0; bank < BANKS; bank++)
      backlog[bank] = 0;


  // Every open request is a young load that was itself uncontended
  function automatic bit open_all_quiet();
    foreach (open_entries[key])
      if (!open_entries[key].load || !open_entries[key].quiet || env.cycle - open_entries[key].accept > HIT_LATENCY)
        return 0;
    return 1;
  endfunction

  function automatic bit gid_known(bit [15:0] gid);
    foreach (recent_gids[index])
      if (recent_gids[index] == gid)
        return 1;
    return 0;
  endfunction

  function automatic void touch_gid(bit [15:0] gid);
    foreach (recent_gids[index])
      if (recent_gids[index] == gid) begin
        recent_gids.delete(index);
        break;
      end
    recent_gids.push_back(gid);
    while (recent_gids.size() > CONTEXTS)
      void'(recent_gids.pop_front());
  endfunction

  always @(posedge clk) begin
    int arrivals[BANKS];
    int carry[BANKS];

    if (!rst_n || !env.judge) begin
      open_entries.delete();
      for (int bank = 0; bank < BANKS; bank++)
        backlog[bank] = 0;
      recent_gids.delete();
      unsettled = 1;
      in_reset = 1;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        last_release = env.cycle;
        idle_since = env.cycle;
      end

      // Responses
      for (int port = 0; port < PORTS; port++)
        if (rsp_valid[port] === 1'b1 && open_entries.exists(port * 256 + int'(rsp_tag[port]))) begin
          entry_t entry;
          int latency;
          entry = open_entries[port * 256 + int'(rsp_tag[port])];
          open_entries.delete(port * 256 + int'(rsp_tag[port]));
          latency = int'(env.cycle - entry.accept - 1);
          if (entry.load && entry.quiet && !entry.missed && (rsp_status[port] == STATUS_OK || rsp_status[port] == STATUS_FAULT)) begin
            measured++;
            env.uncontended_hits++;
            if (latency > env.hit_latency_max)
              env.hit_latency_max = latency;
            if (latency != HIT_LATENCY)
              env.board.fail($sformatf("port %0d tag %02h: uncontended load hit took %0d cycles, expected %0d",
                                       port, rsp_tag[port], latency, HIT_LATENCY));
          end
        end

      // An L2 read marks its loads as misses, and every open load as possibly
      // delayed by the miss that made it
      if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1)
        foreach (open_entries[key]) begin
          open_entries[key].quiet = 0;
          if (l2_req_op === 1'b0 && open_entries[key].key == {l2_req_gid, l2_req_addr})
            open_entries[key].missed = 1;
        end

      // Transfers, with an ideal model of each bank taking one request a cycle
      for (int bank = 0; bank < BANKS; bank++) begin
        arrivals[bank] = 0;
        carry[bank] = backlog[bank] > 0 ? backlog[bank] - 1 : 0;
      end
      for (int port = 0; port < PORTS; port++)
        if (req_valid[port] === 1'b1 && req_ready[port] === 1'b1)
          arrivals[int'(req_vaddr[port][8:7])]++;

      for (int port = 0; port < PORTS; port++)
        if (req_valid[port] === 1'b1 && req_ready[port] === 1'b1) begin
          entry_t entry;
          int bank;
          bank = int'(req_vaddr[port][8:7]);
          entry.load = req_op[port] == OP_LOAD;
          entry.key = sector_key(req_gid[port], req_vaddr[port]);
          entry.accept = env.cycle;
          entry.missed = 0;

          // Count a load as uncontended only when nothing seen at the pins could
          // have delayed it. It then takes exactly 6 edges from the one that loads
          // the port register to the one that loads the response register.
          entry.quiet = entry.load && !unsettled &&
                        env.cycle - last_release > 20 &&
                        carry[bank] == 0 && arrivals[bank] == 1 &&
                        env.cycle - last_other > 16 &&
                        env.cycle - last_l2_request > 16 &&
                        env.cycle - last_fill > 32 &&
                        env.reads_open == 0 &&
                        gid_known(req_gid[port]) &&
                        open_all_quiet();
          if (!entry.load) begin
            last_other = env.cycle;
            if (req_op[port] == OP_CONTROL)
              unsettled = 1;
          end
          if (!gid_known(req_gid[port]))
            unsettled = 1;
          touch_gid(req_gid[port]);
          open_entries[port * 256 + int'(req_tag[port])] = entry;
        end

      for (int bank = 0; bank < BANKS; bank++)
        backlog[bank] = carry[bank] + arrivals[bank];

      // Other activity
      if (l2_req_valid === 1'b1)
        last_l2_request = env.cycle;
      if (l2_fill_valid === 1'b1)
        last_fill = env.cycle;

      // A recycle or sweep has ended once nothing has been open for a while
      if (open_entries.num() != 0)
        idle_since = env.cycle;
      if (unsettled && env.cycle - idle_since > 100)
        unsettled = 0;
    end
  end

endmodule

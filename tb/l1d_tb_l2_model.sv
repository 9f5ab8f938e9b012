// L2 model
module l1d_tb_l2_model
  import l1d_tb_pkg::*;
  import l1d_tb_env_pkg::*;
(
  input logic clk,
  input logic rst_n,
  l1d_tb_l2_if   l2
);

  typedef struct {
    bit [5:0]   id;
    bit [255:0] data;
    bit [1:0]   perm;
    bit         err;
    longint     due;
  } fill_t;

  typedef struct packed {
    bit         op;
    bit [43:0]  addr;
    bit [15:0]  gid;
    bit [5:0]   id;
    bit [255:0] wdata;
    bit [31:0]  wmask;
  } request_t;

  fill_t     waiting[$];
  fill_t     current;
  l1d_random rng = null;
  bit        presenting = 0;
  bit        stray = 0;
  bit        echo = 0;
  bit        echo_due = 0;
  fill_t     echo_fill;
  bit        id_busy[FILL_IDS];
  longint    id_last_fill[FILL_IDS];
  bit        was_in_reset = 1;
  bit        held = 0;
  request_t  held_request;

  initial begin
    for (int id = 0; id < FILL_IDS; id++) begin
      id_busy[id] = 0;
      id_last_fill[id] = -1;
    end
    l2.req_ready = 1'b0;
    l2.fill_valid = 1'b0;
    l2.fill_id = '0;
    l2.fill_data = '0;
    l2.fill_perm = '0;
    l2.fill_err = 1'b0;
  end

  function automatic request_t presented();
    return '{l2.req_op, l2.req_addr, l2.req_gid, l2.req_id, l2.req_wdata, l2.req_wmask};
  endfunction

  // Read data is taken as the L2 accepts the read, so the L2 is in order per address
  function automatic void accept_request();
    sector_key_t key;
    line_key_t   line;
    fill_t       fill;
    if ($isunknown({l2.req_op, l2.req_addr, l2.req_gid, l2.req_id, l2.req_wdata, l2.req_wmask})) begin
      env.board.fail("L2 request with unknown fields");
      return;
    end
    if (env.trace)
      $display("[%0d] L2 %s gid %04h address %011h ID %0d mask %08h", env.cycle, l2.req_op ? "store" : "read",
               l2.req_gid, l2.req_addr, l2.req_id, l2.req_wmask);
    env.board.check_l2_request(l2.req_op, l2.req_addr, l2.req_gid, l2.req_id, l2.req_wdata, l2.req_wmask,
                               id_busy[l2.req_id], env.cycle);
    if (l2.req_op == 1'b0) begin
      key = {l2.req_gid, l2.req_addr};
      line = key[59:2];
      fill.id = l2.req_id;
      fill.err = env.board.model.has_error(line);
      fill.perm = env.board.model.permission(line);
      fill.data = env.board.model.l2_image(key);
      if (fill.err)
        fill.data = ~fill.data;
      fill.due = env.cycle + rng.between(env.latency_min, env.latency_max) + env.board.model.slow(key);
      waiting.push_back(fill);
      id_busy[l2.req_id] = 1;
      env.reads_open++;
    end
  endfunction

  // An ID is safe for a stray fill when no read of it can still be open in the cache
  // The cache takes a read's ID as the read enters its request queue, where it can wait
  // unseen behind the presented request, so a stray goes out only while none is presented.
  function automatic int pick_stray();
    int candidates[$];
    longint oldest;
    if (l2.req_valid !== 1'b0)
      return -1;
    oldest = env.board.oldest_open_accept();
    for (int id = 0; id < FILL_IDS; id++) begin
      if (id_busy[id])
        continue;
      if (l2.req_valid === 1'b1 && l2.req_id == id)
        continue;
      if (env.stray_id >= 0 && env.stray_id != id)
        continue;
      if (!env.stray_any_id && id_last_fill[id] >= 0)
        if (env.cycle - id_last_fill[id] < 300 || oldest <= id_last_fill[id])
          continue;
      candidates.push_back(id);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[rng.below(candidates.size())];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // Reads sent before a reset are never answered
      if (!was_in_reset) begin
        env.ids_open_at_reset.delete();
        for (int id = 0; id < FILL_IDS; id++)
          if (id_busy[id])
            env.ids_open_at_reset.push_back(id);
      end
      env.reads_open = 0;
      waiting.delete();
      presenting = 0;
      stray = 0;
      echo = 0;
      echo_due = 0;
      held = 0;
      for (int id = 0; id < FILL_IDS; id++) begin
        id_busy[id] = 0;
        id_last_fill[id] = -1;
      end
      was_in_reset = 1;
    end else begin
      was_in_reset = 0;
      if (env.judge) begin
        // A presented request must stay unchanged until the L2 accepts it
        if (held && l2.req_valid !== 1'b1)
          env.board.fail($sformatf("L2 request of address %011h ID %0d was withdrawn before the L2 accepted it",
                                   held_request.addr, held_request.id));
        else if (held && presented() != held_request)
          env.board.fail($sformatf("L2 request of address %011h ID %0d changed before the L2 accepted it",
                                   held_request.addr, held_request.id));
        held = l2.req_valid === 1'b1 && l2.req_ready !== 1'b1;
        held_request = presented();
        env.request_cycles++;
        if (l2.req_ready === 1'b1)
          env.request_ready_cycles++;
        if (l2.req_valid === 1'b1 && l2.req_ready === 1'b1) begin
          env.requests_accepted++;
          accept_request();
        end else if (l2.req_valid !== 1'b0 && l2.req_valid !== 1'b1)
          env.board.fail("L2 request valid is unknown");
        if (l2.fill_ready !== 1'b0 && l2.fill_ready !== 1'b1)
          env.board.fail("L2 fill ready is unknown");
        if (presenting && l2.fill_ready === 1'b1) begin
          if (echo) begin
            env.echoes_sent++;
            if (env.echoes_wanted > 0)
              env.echoes_wanted--;
            if (env.trace)
              $display("[%0d] L2 second fill with ID %0d accepted", env.cycle, current.id);
          end else if (stray) begin
            env.strays_sent++;
            if (env.strays_wanted > 0)
              env.strays_wanted--;
            $display("[%0d] L2 stray fill with ID %0d accepted", env.cycle, current.id);
          end else begin
            if (env.trace)
              $display("[%0d] L2 fill ID %0d perm %0d error %0d", env.cycle, current.id, current.perm, current.err);
            id_busy[current.id] = 0;
            id_last_fill[current.id] = env.cycle;
            env.reads_open--;
            env.fills_delivered++;

            // Send the same ID again in the next cycle, with other data, which the cache must drop
            if (env.echoes_wanted > 0) begin
              echo_fill = current;
              echo_fill.data = ~current.data;
              echo_due = 1;
            end
          end
          presenting = 0;
          stray = 0;
          echo = 0;
        end
      end
    end
  end

  always @(negedge clk) begin
    bit [63:0] noise;
    if (rng == null)
      rng = new(env.seed ^ 64'h0012_0000_0000);
    noise = rng.next();

    if (!rst_n) begin
      l2.req_ready <= 1'b0;
      l2.fill_valid <= 1'b0;
    end else begin
      // Second fill for the ID just answered, whose entry is still busy
      if (!presenting && echo_due) begin
        current = echo_fill;
        presenting = 1;
        stray = 1;
        echo = 1;
        echo_due = 0;
      end

      // Stray fill, with the request port held so that no read can take its ID meanwhile
      if (!presenting && env.strays_wanted > 0) begin
        int id;
        id = pick_stray();
        if (id >= 0) begin
          current.id = id[5:0];
          current.data = rng.wide();
          current.perm = noise[1:0];
          current.err = noise[2];
          current.due = env.cycle;
          presenting = 1;
          stray = 1;
        end
      end

      // Fills that are due, in any order
      if (!presenting && !env.hold_fills && rng.chance(env.fill_percent)) begin
        int due[$];
        due.delete();
        foreach (waiting[index])
          if (waiting[index].due <= env.cycle)
            due.push_back(index);
        if (due.size() > 0) begin
          int chosen;
          chosen = due[rng.below(due.size())];
          current = waiting[chosen];
          waiting.delete(chosen);
          presenting = 1;
          stray = 0;
        end
      end

      l2.fill_valid <= presenting;
      if (presenting) begin
        l2.fill_id <= current.id;
        l2.fill_data <= current.data;
        l2.fill_perm <= current.perm;
        l2.fill_err <= current.err;
      end else if (env.junk_fields) begin
        l2.fill_id <= noise[13:8];
        l2.fill_data <= rng.wide();
        l2.fill_perm <= noise[17:16];
        l2.fill_err <= noise[18];
      end

      l2.req_ready <= !env.hold_requests && !stray && rng.chance(env.request_ready_percent);
    end
  end

endmodule

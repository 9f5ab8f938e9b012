// Request port driver
module l1d_tb_port_driver
  import l1d_tb_pkg::*;
  import l1d_tb_env_pkg::*;
#(
  parameter int PORT = 0
) (
  input logic clk,
  input logic rst_n,
  l1d_tb_port_if bus
);

  l1d_request current = null;
  l1d_random  rng = null;
  bit         presenting = 0;
  bit         junk = 0;

  initial begin
    bus.valid = 1'b0;
    bus.op = '0;
    bus.vaddr = '0;
    bus.gid = '0;
    bus.wdata = '0;
    bus.wmask = '0;
    bus.tag = '0;
  end

  // Take the transfer at the edge, and drop one made in reset or with noise
  always @(posedge clk) begin
    if (presenting && bus.valid === 1'b1 && bus.ready === 1'b1) begin
      if (!junk && rst_n && env.judge && current != null) begin
        if (env.trace)
          $display("[%0d] accept %s", env.cycle, current.describe());
        env.board.note_accept(current, env.cycle);
      end
      current = null;
      presenting = 0;
      env.presenting[PORT] = 0;
    end
  end

  // Drive between edges
  always @(negedge clk) begin
    bit [63:0] noise;
    if (rng == null)
      rng = new(env.seed ^ (64'h0D21_0000 + PORT));
    noise = rng.next();

    if (!rst_n) begin
      // Offer noise in reset, which no port may take
      env.presenting[PORT] = 0;
      current = null;
      junk = 1;
      presenting = noise[0];
      bus.valid <= noise[0];
      bus.op <= noise[2:1];
      bus.vaddr <= rng.next();
      bus.gid <= noise[31:16];
      bus.wdata <= rng.wide();
      bus.wmask <= noise[63:32];
      bus.tag <= noise[15:8];
    end else begin
      if (junk) begin
        junk = 0;
        presenting = 0;
      end

      // Choose the next request
      if (!presenting && env.queue[PORT].size() > 0) begin
        l1d_request head;
        int tag;
        head = env.queue[PORT][0];
        if (head.gap > 0)
          head.gap--;
        else if (env.gap_percent[PORT] == 0 || !rng.chance(env.gap_percent[PORT])) begin
          tag = env.board.take_tag(PORT);
          if (tag >= 0) begin
            current = env.queue[PORT].pop_front();
            current.tag = tag[7:0];
            presenting = 1;
          end
        end
      end

      env.presenting[PORT] = presenting;
      if (presenting) begin
        bus.valid <= 1'b1;
        bus.op <= current.op;
        bus.vaddr <= current.vaddr;
        bus.gid <= current.gid;
        bus.wdata <= current.wdata;
        bus.wmask <= current.wmask;
        bus.tag <= current.tag;
      end else begin
        bus.valid <= 1'b0;
        if (env.junk_fields) begin
          bus.op <= noise[2:1];
          bus.vaddr <= rng.next();
          bus.gid <= noise[31:16];
          bus.wdata <= rng.wide();
          bus.wmask <= noise[63:32];
          bus.tag <= noise[15:8];
        end
      end
    end
  end

endmodule

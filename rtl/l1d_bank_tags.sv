// Bank tag array
module l1d_bank_tags
  import l1d_pkg::*;
(
  input  logic                     clk,
  input  logic                     c3_read,
  input  logic                     c3_install,
  input  logic [SET_W-1:0]         c3_set,
  input  logic [WAY_W-1:0]         c3_way,
  input  logic [TAG_W-1:0]         install_tag,
  input  logic [NUMBER_W-1:0]      install_number,
  input  logic [1:0]               c3_perm,
  output logic [WAYS*ENTRY_W-1:0]  entry
);

  logic [40:0]        write_bits;
  logic [ENTRY_W-1:0] write_entry;
  logic [WAYS-1:0]    way_ce;
  logic [WAYS-1:0]    way_we;

  // Build the installed entry
  assign write_bits  = {c3_perm, install_number, install_tag};
  assign write_entry = {entry_parity(write_bits), write_bits};

  // Read every way, or write the installed way
  for (genvar w = 0; w < WAYS; w++) begin : g_enable
    assign way_we[w] = c3_install && (c3_way == WAY_W'(w));
    assign way_ce[w] = c3_read || way_we[w];
  end

  l1d_tag_ram u_ram_way0 (
    .clk   (clk),
    .ce    (way_ce[0]),
    .we    (way_we[0]),
    .addr  (c3_set),
    .wdata (write_entry),
    .rdata (entry[0*ENTRY_W +: ENTRY_W])
  );

  l1d_tag_ram u_ram_way1 (
    .clk   (clk),
    .ce    (way_ce[1]),
    .we    (way_we[1]),
    .addr  (c3_set),
    .wdata (write_entry),
    .rdata (entry[1*ENTRY_W +: ENTRY_W])
  );

  l1d_tag_ram u_ram_way2 (
    .clk   (clk),
    .ce    (way_ce[2]),
    .we    (way_we[2]),
    .addr  (c3_set),
    .wdata (write_entry),
    .rdata (entry[2*ENTRY_W +: ENTRY_W])
  );

  l1d_tag_ram u_ram_way3 (
    .clk   (clk),
    .ce    (way_ce[3]),
    .we    (way_we[3]),
    .addr  (c3_set),
    .wdata (write_entry),
    .rdata (entry[3*ENTRY_W +: ENTRY_W])
  );

endmodule

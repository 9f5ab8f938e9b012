// Bank tag compare and allocation registers
module l1d_bank_lookup
  import l1d_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // C4 operation
  input  logic                    c4_compare,
  input  logic                    c4_read,
  input  logic [TAG_W-1:0]        c4_vtag,
  input  logic [SET_W-1:0]        c4_set,
  input  logic [NUMBER_W-1:0]     c4_number,
  input  logic [WAYS*ENTRY_W-1:0] entry,

  // tag and number of a primary fill's allocation register, for its C3 tag write
  input  logic                    c3_fill_primary,
  input  logic [ALLOC_W-1:0]      c3_alloc,
  output logic [TAG_W-1:0]        install_tag,
  output logic [NUMBER_W-1:0]     install_number,
  input  logic [WAYS-1:0]         way_active,

  // lookup result
  output logic [WAYS-1:0]         hit,
  output logic [WAYS*2-1:0]       way_perm,
  output logic [WAYS-1:0]         parity_bad,
  output logic [WAYS-1:0]         number_match,
  output logic                    alloc_found,
  output logic [ALLOC_W-1:0]      alloc_index,

  // allocation register updates
  input  logic                    alloc_load,
  input  logic [WAY_W-1:0]        alloc_load_way,
  input  logic                    alloc_free,
  input  logic [ALLOC_W-1:0]      alloc_free_index,
  input  logic                    perm_write,
  input  logic [WAY_W-1:0]        perm_way,
  input  logic [1:0]              perm_value
);

  logic [ALLOC_REGS-1:0] live;
  logic [SET_W-1:0]      alloc_set    [ALLOC_REGS];
  logic [WAY_W-1:0]      alloc_way    [ALLOC_REGS];
  logic [TAG_W-1:0]      alloc_tag    [ALLOC_REGS];
  logic [NUMBER_W-1:0]   alloc_number [ALLOC_REGS];
  logic [1:0]            alloc_perm   [ALLOC_REGS];

  logic [ALLOC_REGS-1:0] alloc_here;
  logic [ALLOC_REGS-1:0] alloc_same_line;
  logic [ALLOC_REGS-1:0] alloc_same_number;

  // Compare the allocation registers with the request
  // These inputs are all registers, so this settles while the tag macros read.
  for (genvar r = 0; r < ALLOC_REGS; r++) begin : g_alloc_compare
    assign alloc_here[r]        = live[r] && (alloc_set[r] == c4_set);
    assign alloc_same_number[r] = (alloc_number[r] == c4_number);
    assign alloc_same_line[r]   = alloc_same_number[r] && (alloc_tag[r] == c4_vtag);
  end

  // Resolve each way's effective tag
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [ENTRY_W-1:0] macro_entry;
    logic               parity_good;
    logic               macro_line;
    logic               override;
    logic               override_line;
    logic               override_number;
    logic [1:0]         override_perm;

    assign macro_entry = entry[w*ENTRY_W +: ENTRY_W];
    assign parity_good = (entry_parity(macro_entry[40:0]) == macro_entry[45:41]);
    assign macro_line  = (macro_entry[38:0] == {c4_number, c4_vtag}) && parity_good;

    always_comb begin
      override        = 1'b0;
      override_line   = 1'b0;
      override_number = 1'b0;
      override_perm   = 2'b00;
      for (int r = 0; r < ALLOC_REGS; r++) begin
        if (alloc_here[r] && (alloc_way[r] == WAY_W'(w))) begin
          override        = 1'b1;
          override_line   = alloc_same_line[r];
          override_number = alloc_same_number[r];
          override_perm   = alloc_perm[r];
        end
      end
    end

    assign hit[w]          = c4_compare && way_active[w] && (override ? override_line : macro_line);
    assign way_perm[w*2 +: 2] = override ? override_perm : macro_entry[40:39];
    assign parity_bad[w]   = c4_read && !override && !parity_good;
    assign number_match[w] = override ? override_number : (macro_entry[38:35] == c4_number);
  end

  // Find a free allocation register
  always_comb begin
    alloc_found = 1'b0;
    alloc_index = '0;
    for (int r = ALLOC_REGS - 1; r >= 0; r--) begin
      if (!live[r]) begin
        alloc_found = 1'b1;
        alloc_index = ALLOC_W'(r);
      end
    end
  end

  // Track which registers are live
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      for (int r = 0; r < ALLOC_REGS; r++) begin
        if (alloc_load && (alloc_index == ALLOC_W'(r))) begin
          live[r] <= 1'b1;
        end else if (alloc_free && (alloc_free_index == ALLOC_W'(r))) begin
          live[r] <= 1'b0;
        end
      end
    end
  end

  // Load an allocation, or take the permissions of a fill
  // Any fill of the allocated way updates the register, because the register
  // hides the macro entry until the primary fill frees it.
  always_ff @(posedge clk) begin
    for (int r = 0; r < ALLOC_REGS; r++) begin
      if (alloc_load && (alloc_index == ALLOC_W'(r))) begin
        alloc_set[r]    <= c4_set;
        alloc_way[r]    <= alloc_load_way;
        alloc_tag[r]    <= c4_vtag;
        alloc_number[r] <= c4_number;
        alloc_perm[r]   <= 2'b00;
      end else if (perm_write && alloc_here[r] && (alloc_way[r] == perm_way)) begin
        alloc_perm[r] <= perm_value;
      end
    end
  end

  // Read the register that a primary fill names
  assign install_tag    = alloc_tag[c3_alloc];
  assign install_number = alloc_number[c3_alloc];

  // Check that a primary fill names a live register
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(c3_fill_primary && !live[c3_alloc]));

  // Check that no set and way has two live registers
  for (genvar a = 0; a < ALLOC_REGS; a++) begin : g_check_a
    for (genvar b = a + 1; b < ALLOC_REGS; b++) begin : g_check_b
      assert property (@(posedge clk) 1'b1 |=>
                       !rst_n || !(live[a] && live[b] && (alloc_set[a] == alloc_set[b]) && (alloc_way[a] == alloc_way[b])));
    end
  end

endmodule

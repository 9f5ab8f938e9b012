// Bank C4 decision
module l1d_bank_control
  import l1d_pkg::*;
(
  // C4 operation
  input  logic                    c4_load,
  input  logic                    c4_store,
  input  logic                    c4_install,
  input  logic                    c4_sweep,
  input  logic [SET_W-1:0]        c4_set,
  input  logic [SECTOR_W-1:0]     c4_sector,
  input  logic [WAY_W-1:0]        c4_way,
  input  logic [1:0]              c4_perm,
  input  logic                    c4_drop,
  input  logic                    c4_primary,
  input  logic [ALLOC_W-1:0]      c4_alloc,
  input  logic                    c4_full,

  // lookup result
  input  logic [WAYS-1:0]         hit,
  input  logic [WAYS*2-1:0]       way_perm,
  input  logic [WAYS-1:0]         parity_bad,
  input  logic [WAYS-1:0]         number_match,
  input  logic                    alloc_found,
  input  logic [ALLOC_W-1:0]      alloc_index,

  // state of the set
  input  logic [WAYS*SECTORS-1:0] valid_row,
  input  logic [WAYS*SECTORS-1:0] pending_row,
  input  logic [WAYS*SECTORS-1:0] poison_row,
  input  logic [2:0]              plru_row,
  output logic [WAYS-1:0]         way_active,
  output logic                    row_write,
  output logic [WAYS*SECTORS-1:0] valid_next,
  output logic [WAYS*SECTORS-1:0] pending_next,
  output logic [WAYS*SECTORS-1:0] poison_next,
  output logic [2:0]              plru_next,

  // allocation register updates
  output logic                    alloc_load,
  output logic [WAY_W-1:0]        alloc_load_way,
  output logic                    alloc_free,
  output logic [ALLOC_W-1:0]      alloc_free_index,
  output logic                    perm_write,
  output logic [WAY_W-1:0]        perm_way,
  output logic [1:0]              perm_value,

  // data array in C4
  output logic [1:0]              data_ce,
  output logic                    data_we,
  output logic [7:0]              data_row,

  // C5 outcome
  output logic                    next_response,
  output logic                    next_fault,
  output logic                    next_event,
  output logic [1:0]              next_kind,
  output logic [WAY_W-1:0]        next_event_way,
  output logic                    next_primary,
  output logic [ALLOC_W-1:0]      next_event_alloc,
  output logic                    next_writeback,
  output logic [WAY_W-1:0]        next_access_way
);

  logic [WAYS-1:0]  sector_valid_way;
  logic [WAYS-1:0]  sector_pending_way;
  logic [WAYS-1:0]  load_read_way;
  logic [WAYS-1:0]  store_write_way;
  logic [WAYS-1:0]  access_way_ok;
  logic [WAYS-1:0]  candidate;
  logic [WAYS-1:0]  clear_way;
  logic [WAY_W-1:0] hit_way;
  logic [1:0]       hit_perm;
  logic             hit_any;
  logic             sector_valid;
  logic             sector_pending;
  logic             go_right;
  logic             pick_left;
  logic             pick_right;
  logic [WAY_W-1:0] victim;
  logic             load_fault;
  logic             load_sector_miss;
  logic             load_tag_miss;
  logic             load_allocate;
  logic             store_hit_valid;
  logic             store_denied;
  logic             store_write;
  logic             store_poison;
  logic             install_write;
  logic             touch;
  logic [WAY_W-1:0] touch_way;
  logic [WAY_W-1:0] access_way;

  // Look at the requested sector in every way
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_active[w]         = |(valid_row[w*SECTORS +: SECTORS] | pending_row[w*SECTORS +: SECTORS]);
    assign sector_valid_way[w]   = valid_row[w*SECTORS + int'(c4_sector)];
    assign sector_pending_way[w] = pending_row[w*SECTORS + int'(c4_sector)];
    assign load_read_way[w]      = hit[w] && sector_valid_way[w] && way_perm[w*2];
    assign store_write_way[w]    = hit[w] && sector_valid_way[w] && way_perm[w*2+1];
    assign access_way_ok[w]      = (c4_load && load_read_way[w]) || (c4_store && store_write_way[w]);
    assign candidate[w]          = !(|pending_row[w*SECTORS +: SECTORS]);
    assign clear_way[w]          = parity_bad[w] || (c4_sweep && number_match[w]);
  end

  // Encode the hit way
  assign hit_any        = |hit;
  assign hit_way        = {hit[2] || hit[3], hit[1] || hit[3]};
  assign sector_valid   = |(hit & sector_valid_way);
  assign sector_pending = |(hit & sector_pending_way);
  always_comb begin
    hit_perm = 2'b00;
    for (int w = 0; w < WAYS; w++) begin
      hit_perm = hit_perm | (way_perm[w*2 +: 2] & {2{hit[w]}});
    end
  end

  // Choose a victim by PLRU among ways with no pending sector
  assign go_right   = plru_row[0] ? (candidate[2] || candidate[3]) : !(candidate[0] || candidate[1]);
  assign pick_left  = plru_row[1] ? candidate[1] : !candidate[0];
  assign pick_right = plru_row[2] ? candidate[3] : !candidate[2];
  assign victim     = go_right ? {1'b1, pick_right} : {1'b0, pick_left};

  // Classify loads
  assign load_fault       = c4_load && sector_valid && !hit_perm[0];
  assign load_sector_miss = c4_load && hit_any && !sector_valid && !sector_pending;
  assign load_tag_miss    = c4_load && !hit_any;
  assign load_allocate    = load_tag_miss && (|candidate) && alloc_found;

  // Classify stores
  assign store_hit_valid = c4_store && sector_valid;
  assign store_denied    = store_hit_valid && !hit_perm[1];
  assign store_write     = store_hit_valid && hit_perm[1];
  assign store_poison    = c4_store && sector_pending;

  // Install only into a pending sector that no store has poisoned
  assign install_write = c4_install && pending_row[{c4_way, c4_sector}] && !poison_row[{c4_way, c4_sector}] && !c4_drop;

  // Touch PLRU on every hit that is not denied, and on allocation
  assign touch     = ((c4_load || c4_store) && hit_any && !load_fault && !store_denied) || load_allocate;
  assign touch_way = load_allocate ? victim : hit_way;

  // Compute the next state of the set
  assign row_write = c4_load || c4_store || c4_install || c4_sweep;

  always_comb begin
    valid_next   = valid_row;
    pending_next = pending_row;
    poison_next  = poison_row;
    plru_next    = plru_row;

    // clear ways with bad parity or the swept number
    for (int w = 0; w < WAYS; w++) begin
      if (clear_way[w]) begin
        valid_next[w*SECTORS +: SECTORS]  = '0;
        poison_next[w*SECTORS +: SECTORS] = poison_row[w*SECTORS +: SECTORS] | pending_row[w*SECTORS +: SECTORS];
      end
    end

    // allocate the victim
    if (load_allocate) begin
      valid_next[victim*SECTORS +: SECTORS] = '0;
      pending_next[{victim, c4_sector}]     = 1'b1;
      poison_next[{victim, c4_sector}]      = 1'b0;
    end

    // request a missing sector
    if (load_sector_miss) begin
      pending_next[{hit_way, c4_sector}] = 1'b1;
      poison_next[{hit_way, c4_sector}]  = 1'b0;
    end

    // poison a pending sector under a store
    if (store_poison) begin
      poison_next[{hit_way, c4_sector}] = 1'b1;
    end

    // finish a fill
    if (c4_install) begin
      valid_next[{c4_way, c4_sector}]   = valid_row[{c4_way, c4_sector}] || install_write;
      pending_next[{c4_way, c4_sector}] = 1'b0;
      poison_next[{c4_way, c4_sector}]  = 1'b0;
    end

    // point PLRU away from the touched way
    if (touch) begin
      plru_next[0] = !touch_way[1];
      if (touch_way[1]) begin
        plru_next[2] = !touch_way[0];
      end else begin
        plru_next[1] = !touch_way[0];
      end
    end
  end

  // Update the allocation registers
  assign alloc_load       = load_allocate;
  assign alloc_load_way   = victim;
  assign alloc_free       = c4_install && c4_primary;
  assign alloc_free_index = c4_alloc;
  assign perm_write       = c4_install;
  assign perm_way         = c4_way;
  assign perm_value       = c4_perm;

  // Drive the data array
  assign access_way = c4_install ? c4_way : hit_way;
  assign data_ce[0] = (install_write && !c4_way[1]) || access_way_ok[0] || access_way_ok[1];
  assign data_ce[1] = (install_write && c4_way[1]) || access_way_ok[2] || access_way_ok[3];
  assign data_we    = c4_install || (c4_store && c4_full);
  assign data_row   = {c4_set, access_way[0], c4_sector};

  // Pass the outcome to C5
  assign next_response    = c4_load && sector_valid;
  assign next_fault       = load_fault;
  assign next_event       = (c4_load && !sector_valid) || c4_store;
  assign next_kind        = c4_store ? (store_denied ? EVENT_STORE_DENIED : EVENT_STORE) : ((load_allocate || load_sector_miss) ? EVENT_READ_INSTALL : EVENT_READ);
  assign next_event_way   = load_allocate ? victim : hit_way;
  assign next_primary     = load_allocate;
  assign next_event_alloc = alloc_index;
  assign next_writeback   = store_write && !c4_full;
  assign next_access_way  = access_way;

endmodule

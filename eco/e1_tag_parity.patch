E1: a hit is taken only on a way with a valid sector or a pending one that is not poisoned, so
that a way cleared by a tag parity error matches nothing (design review, row E1). Applied by
make to a copy of rtl/ (patch -p1).

--- a/rtl/l1d_bank.sv
+++ b/rtl/l1d_bank.sv
@@ -137,6 +137,7 @@
   logic [WAYS*SECTORS-1:0]     poison_row;
   logic [2:0]                  plru_row;
   logic [WAYS-1:0]             way_active;
+  logic [WAYS-1:0]             way_current;
   logic                        row_write;
   logic [WAYS*SECTORS-1:0]     valid_next;
   logic [WAYS*SECTORS-1:0]     pending_next;
@@ -362,6 +363,7 @@
     .install_number   (install_number),
     .entry            (tag_entry),
     .way_active       (way_active),
+    .way_current      (way_current),
     .hit              (hit),
     .way_perm         (way_perm),
     .parity_bad       (parity_bad),
@@ -409,7 +411,7 @@
     .c4_primary       (c4_primary),
     .c4_alloc         (c4_alloc),
     .c4_full          (c4_full),
-    .hit              (hit),
+    .hit_macro        (hit),
     .way_perm         (way_perm),
     .parity_bad       (parity_bad),
     .number_match     (number_match),
@@ -420,6 +422,7 @@
     .poison_row       (poison_row),
     .plru_row         (plru_row),
     .way_active       (way_active),
+    .way_current      (way_current),
     .row_write        (row_write),
     .valid_next       (valid_next),
     .pending_next     (pending_next),
--- a/rtl/l1d_bank_control.sv
+++ b/rtl/l1d_bank_control.sv
@@ -17,7 +17,7 @@
   input  logic                    c4_full,
 
   // lookup result
-  input  logic [WAYS-1:0]         hit,
+  input  logic [WAYS-1:0]         hit_macro,
   input  logic [WAYS*2-1:0]       way_perm,
   input  logic [WAYS-1:0]         parity_bad,
   input  logic [WAYS-1:0]         number_match,
@@ -30,6 +30,7 @@
   input  logic [WAYS*SECTORS-1:0] poison_row,
   input  logic [2:0]              plru_row,
   output logic [WAYS-1:0]         way_active,
+  output logic [WAYS-1:0]         way_current,
   output logic                    row_write,
   output logic [WAYS*SECTORS-1:0] valid_next,
   output logic [WAYS*SECTORS-1:0] pending_next,
@@ -62,6 +63,7 @@
   output logic [WAY_W-1:0]        next_access_way
 );
 
+  logic [WAYS-1:0]  hit;
   logic [WAYS-1:0]  sector_valid_way;
   logic [WAYS-1:0]  sector_pending_way;
   logic [WAYS-1:0]  load_read_way;
@@ -94,6 +96,14 @@
   // Look at the requested sector in every way
   for (genvar w = 0; w < WAYS; w++) begin : g_way
     assign way_active[w]         = |(valid_row[w*SECTORS +: SECTORS] | pending_row[w*SECTORS +: SECTORS]);
+
+    // Take a hit only on a way that holds a valid sector or a pending one that is not
+    // poisoned. A way that lost its valid bits to a tag parity error keeps only poisoned
+    // pending sectors, whose fills install nothing, so its entry must not match again once
+    // it reads good (design review, row E1).
+    assign way_current[w]        = |(valid_row[w*SECTORS +: SECTORS]
+                                     | (pending_row[w*SECTORS +: SECTORS] & ~poison_row[w*SECTORS +: SECTORS]));
+    assign hit[w]                = hit_macro[w] && way_current[w];
     assign sector_valid_way[w]   = valid_row[w*SECTORS + int'(c4_sector)];
     assign sector_pending_way[w] = pending_row[w*SECTORS + int'(c4_sector)];
     assign load_read_way[w]      = hit[w] && sector_valid_way[w] && way_perm[w*2];
--- a/rtl/l1d_bank_lookup.sv
+++ b/rtl/l1d_bank_lookup.sv
@@ -19,6 +19,7 @@
   output logic [TAG_W-1:0]        install_tag,
   output logic [NUMBER_W-1:0]     install_number,
   input  logic [WAYS-1:0]         way_active,
+  input  logic [WAYS-1:0]         way_current,
 
   // lookup result
   output logic [WAYS-1:0]         hit,
@@ -140,6 +141,10 @@
   assign install_tag    = alloc_tag[c3_alloc];
   assign install_number = alloc_number[c3_alloc];
 
+  // Check that at most one way of the set holds the requested line, since the hit way is
+  // encoded from the hit bits (design review, row E1)
+  assert property (@(posedge clk) 1'b1 |=> !rst_n || $onehot0(hit & way_current));
+
   // Check that a primary fill names a live register
   assert property (@(posedge clk) 1'b1 |=> !rst_n || !(c3_fill_primary && !live[c3_alloc]));
 

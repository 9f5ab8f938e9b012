E2: the miss table keeps an offered entry that no read took, so that its last free entry stays
on offer (design review, row E2). Applied by make to a copy of rtl/ (patch -p1).

--- a/rtl/l1d.sv
+++ b/rtl/l1d.sv
@@ -239,6 +239,7 @@
   // miss table and fill buffer
   logic                         miss_available;
   logic [L2_ID_W-1:0]           miss_index;
+  logic                         miss_take;
   logic                         miss_write;
   logic [L2_ID_W-1:0]           miss_write_index;
   logic [1:0]                   miss_port;
@@ -748,6 +749,7 @@
     .ack_denied        (ack_denied),
     .miss_available    (miss_available),
     .miss_index        (miss_index),
+    .miss_take         (miss_take),
     .miss_write        (miss_write),
     .miss_write_index  (miss_write_index),
     .miss_port         (miss_port),
@@ -790,6 +792,7 @@
     .scan_en            (scan_en),
     .miss_available     (miss_available),
     .miss_index         (miss_index),
+    .miss_take          (miss_take),
     .miss_write         (miss_write),
     .miss_write_index   (miss_write_index),
     .miss_port          (miss_port),
--- a/rtl/l1d_l2_if.sv
+++ b/rtl/l1d_l2_if.sv
@@ -44,6 +44,7 @@
   // miss table allocation, and the entry write one cycle later
   input  logic                      miss_available,
   input  logic [L2_ID_W-1:0]        miss_index,
+  output logic                      miss_take,
   output logic                      miss_write,
   output logic [L2_ID_W-1:0]        miss_write_index,
   output logic [1:0]                miss_port,
@@ -264,6 +265,7 @@
 
   // Take a miss entry for a read as it enters the queue
   assign miss_allocate = send && !pick_store;
+  assign miss_take     = miss_allocate;
 
   // Advance the queue pointers
   assign accept = l2_req_valid && l2_req_ready;
--- a/rtl/l1d_miss_table.sv
+++ b/rtl/l1d_miss_table.sv
@@ -9,6 +9,7 @@
   // allocation by an L2 read
   output logic                miss_available,
   output logic [L2_ID_W-1:0]  miss_index,
+  input  logic                miss_take,
   input  logic                miss_write,
   input  logic [L2_ID_W-1:0]  miss_write_index,
   input  logic [1:0]          miss_port,
@@ -79,7 +80,9 @@
 
   // allocation
   logic [ENTRIES-1:0]  candidate;
+  logic [ENTRIES-1:0]  offered;
   logic [INDEX_W-1:0]  next_index;
+  logic                keep_offer;
 
   // fill buffer write, placed beside it
   logic [ENTRIES-1:0]  fill_waiting;
@@ -187,14 +190,21 @@
   endfunction
 
   // Pick the next free entry, never the one offered now nor the one being written
-  assign candidate  = ~busy & ~(ENTRIES'(1) << miss_index) & ~({ENTRIES{miss_write}} & (ENTRIES'(1) << miss_write_index));
+  // A table that offers nothing holds index 0, so only entry 0 is masked by the offer's
+  // flag. Without that, entry 0 could not be offered once it was the last to free.
+  assign offered    = (ENTRIES'(1) << miss_index) & ~ENTRIES'(!miss_available);
+  assign candidate  = ~busy & ~offered & ~({ENTRIES{miss_write}} & (ENTRIES'(1) << miss_write_index));
   assign next_index = encode(lowest_one(candidate));
 
+  // Keep an offered entry that no read took, so that the last free entry stays on offer
+  // (design review, row E2)
+  assign keep_offer = rst_n && miss_available && !miss_take;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       miss_available <= 1'b0;
       miss_index     <= '0;
-    end else begin
+    end else if (!keep_offer) begin
       miss_available <= |candidate;
       miss_index     <= next_index;
     end
@@ -475,6 +485,12 @@
                    !rst_n || !(read_enable && fill_write && (read_id == fill_id)));
   assert property (@(posedge clk) 1'b1 |=> !rst_n || !(install_cancel && !install_now));
 
+  // Check that a read takes only an offered entry that is free and not being written, and
+  // that a table with nothing on offer holds index 0
+  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(miss_take && (!miss_available || busy[miss_index]
+                   || (miss_write && (miss_write_index == miss_index)))));
+  assert property (@(posedge clk) 1'b1 |=> !rst_n || miss_available || (miss_index == '0));
+
   // Check that only busy entries wait, and that an entry takes its fill only once
   assert property (@(posedge clk) 1'b1 |=> !rst_n || !(|(fill_waiting & ~busy)));
   assert property (@(posedge clk) 1'b1 |=> !rst_n || !(fill_live && (respond[fill_live_id] || install[fill_live_id])));

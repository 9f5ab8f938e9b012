E3: the context table takes up an unmapped global ID round-robin over the ports, starting after
the port taken up last, so that no port's new ID waits without bound (design review, row E3).
Applied by make to a copy of rtl/ (patch -p1).

--- a/rtl/l1d_context.sv
+++ b/rtl/l1d_context.sv
@@ -82,6 +82,8 @@
   logic [PORTS-1:0]            mapped_hit;
   logic                        map_capture;
   logic [GID_W-1:0]            map_capture_gid;
+  logic [1:0]                  map_port;
+  logic [1:0]                  map_last;
 
   logic                        free_any;
   logic [NUMBER_W-1:0]         free_index;
@@ -133,15 +135,31 @@
   // The ports' comparisons are stale while a rewritten entry is refreshed, so wait then.
   assign map_capture = (state == STATE_IDLE) && !map_valid && !refresh && (|map_miss);
 
+  // Search the ports round-robin, from the one after the port taken up last
+  // Two ports that present new IDs back to back then cannot hold off the other two.
   always_comb begin
-    map_capture_gid = head_gid[GID_W-1:0];
-    for (int p = PORTS - 1; p >= 0; p--) begin
-      if (map_miss[p]) begin
-        map_capture_gid = head_gid[p*GID_W +: GID_W];
+    map_port = map_last;
+    for (int step = PORTS; step >= 1; step--) begin
+      if (map_miss[2'(map_last + 2'(step))]) begin
+        map_port = 2'(map_last + 2'(step));
       end
     end
   end
 
+  assign map_capture_gid = head_gid[map_port*GID_W +: GID_W];
+
+  // Start after reset with port 0
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      map_last <= 2'(PORTS - 1);
+    end else if (map_capture) begin
+      map_last <= map_port;
+    end
+  end
+
+  // Check that a capture takes a port whose head waits for a number
+  assert property (@(posedge clk) 1'b1 |=> !rst_n || !map_capture || map_miss[map_port]);
+
   // Find a free number and the least recently used one
   always_comb begin
     free_index = '0;

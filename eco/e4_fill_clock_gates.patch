E4: clock gates on the fill buffer's register files, the write clock by the write decision, made
from registers, and the read clock by the miss table's read stage (design review, row E4). Applied by
make to a copy of rtl/ (patch -p1).

--- a/rtl/l1d.sv
+++ b/rtl/l1d.sv
@@ -837,6 +837,7 @@
   // Hold fill data for responses and installs
   l1d_fill_buffer u_fill_buffer (
     .clk          (clk_root),
+    .scan_en      (scan_en),
     .write_enable (fill_write),
     .write_id     (fill_id),
     .write_data   (fill_data),
--- a/rtl/l1d_fill_buffer.sv
+++ b/rtl/l1d_fill_buffer.sv
@@ -3,6 +3,7 @@
   import l1d_pkg::*;
 (
   input  logic               clk,
+  input  logic               scan_en,
 
   // fill registered at the pins
   input  logic               write_enable,
@@ -29,6 +30,7 @@
   for (genvar s = 0; s < SLICES; s++) begin : g_slice
     l1d_fill_ram u_ram (
       .clk           (clk),
+      .scan_en       (scan_en),
       .read_enable   (read_enable),
       .read_address  (read_id),
       .read_data     (stored_read[s*SLICE_W +: SLICE_W]),
--- a/rtl/l1d_fill_ram.sv
+++ b/rtl/l1d_fill_ram.sv
@@ -3,6 +3,7 @@
   import l1d_pkg::*;
 (
   input  logic               clk,
+  input  logic               scan_en,
   input  logic               read_enable,
   input  logic [L2_ID_W-1:0] read_address,
   output logic [SLICE_W-1:0] read_data,
@@ -11,9 +12,28 @@
   input  logic [SLICE_W-1:0] write_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // Clock each port only in a cycle that uses it
+  // The read port sees no edge between reads, so its output holds the last word read.
+  l1d_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  l1d_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clk),
+    .wclk      (write_clk),
     .ren_in    (read_enable),
     .wen_in    (write_enable),
     .raddr_in  (read_address),

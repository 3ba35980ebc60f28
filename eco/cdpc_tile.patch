--- a/rtl/cdpc_tile.v
+++ b/rtl/cdpc_tile.v
@@ -8,7 +8,7 @@
   input  [11:0] sym_x,
   input  [11:0] sym_y,
   input         take,
-  input         slip,             // read only by the slip revision
+  input         slip,
   output [23:0] smp_x0,
   output [23:0] smp_x1,
   output [23:0] smp_y0,
@@ -393,6 +393,7 @@
     .clk             (clk),
     .rst_n           (core_rst_n),
     .take            (take),
+    .slip            (slip),
     .stream_start    (stream_start),
     .x_started       (started_x),
     .x_done          (done_x),

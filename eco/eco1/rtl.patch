--- a/rtl/lane/isc_predistort.sv
+++ b/rtl/lane/isc_predistort.sv
@@ -89,12 +89,12 @@
     .gated_clk(output_clk)
   );
 
-  // y = x - O - floor(G R / 4096) is taken as floor(V / 4096), with
-  // V = 4096 (x - O) + 4095 - G R, so the gain rows, the code and the offset
+  // y = x - O - floor((G R + 2048) / 4096) is taken as floor(V / 4096), with
+  // V = 4096 (x - O) + 2047 - G R, so the gain rows, the code and the offset
   // share one carry-save tree
-  // negated rows are inverted, and their +1 terms join 4096 and 4095 in the
+  // negated rows are inverted, and their +1 terms join 4096 and 2047 in the
   // constant row
-  localparam logic [ROW_BITS-1:0] CONSTANT = ROW_BITS'(4096 + 4095 + 9);
+  localparam logic [ROW_BITS-1:0] CONSTANT = ROW_BITS'(4096 + 2047 + 9);
 
   for (genvar color = 0; color < 3; color++) begin : g_color
     logic [8:0] color_gain;

--- a/rtl/lane/isc_predistort.sv
+++ b/rtl/lane/isc_predistort.sv
@@ -106,6 +106,7 @@
     pair_t pair_q;
     logic [ROW_BITS-1:0] total;
     logic [9:0] clamped;
+    logic black;
     logic [9:0] result_q;
 
     assign color_gain = entry[4][color][17:9];
@@ -133,8 +134,11 @@
     assign total = pair_q[0] + pair_q[1];
     assign clamped = total[ROW_BITS-1] ? 10'd0 : ((|total[26:22]) ? 10'd1023 : total[21:12]);
 
+    // a black input stays black in a compensated pixel too
+    assign black = ~|output_code[29 - 10 * color -: 10];
+
     always_ff @(posedge output_clk) begin
-      result_q <= output_comp ? clamped : output_code[29 - 10 * color -: 10];
+      result_q <= (output_comp && !black) ? clamped : output_code[29 - 10 * color -: 10];
     end
 
     assign pix_out_data[29 - 10 * color -: 10] = result_q;

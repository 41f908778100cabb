--- a/tb/isc_top_tb.sv
+++ b/tb/isc_top_tb.sv
@@ -89,7 +89,7 @@
   // run bookkeeping
   string test_name = "workload";
   string case_name = "";
-  string case_folder = "tests/cases";
+  string case_folder = "build/eco1/src/tests/cases";
   longint cycle = 0;
   longint watchdog = 400000;
   int errors = 0;
@@ -200,7 +200,7 @@
     end
     residual = sum >>> 12;
 
-    y = code - ((gain * residual) >>> 12) - offset;
+    y = code - ((gain * residual + 2048) >>> 12) - offset;
     if (y < 0) y = 0;
     if (y > 1023) y = 1023;
 
@@ -1839,12 +1839,13 @@
   // Red residual sums just above a multiple of 4096, then DECAY[0][0] written alone after the other red terms.
   // From zero state with decay 256 every red term equals the stress of its bin. With stress 29 and all four
   // weights 883 the sum is 102428, 28 above 25 x 4096, so a carry lost in the weighted sum lowers the residual
-  // by one, which gain 511 turns into a step of the code. CLEAR_STATE lands on the second or third frame after
-  // the packet, depending on how far the fill has run ahead, so all three keep their red codes in the bin.
+  // by one. Gain 418 puts the rounding point between 24 G and 25 G (10032 + 2048 < 3 x 4096 <= 10450 + 2048),
+  // so that step reaches the code. CLEAR_STATE lands on the second or third frame after the packet, depending
+  // on how far the fill has run ahead, so all three keep their red codes in the bin.
   task automatic residual_frames(int width_value, int lines);
     for (int i = 0; i < 12; i++) packet_values[i] = (i < 4) ? 32'd256 : (i >= 8) ? 32'd883 : random32();
     push_packet(16'h0010, 12, 4);
-    write_one(16'h0100 + 16'(RESIDUAL_BIN), {4'(random32()), 10'd29, 9'd511, 9'd0}, 0);
+    write_one(16'h0100 + 16'(RESIDUAL_BIN), {4'(random32()), 10'd29, 9'd418, 9'd0}, 0);
     write_one(16'h0000, 32'd3, 0);
     red_bin = RESIDUAL_BIN;
     for (int frame = 0; frame < 3; frame++) push_frame(width_value, lines, 20, 100, 1'b0);
@@ -1853,6 +1854,22 @@
     push_frame(width_value, lines, 20, 100, 1'b0);
   endtask
 
+  // Red term 2 alone in the weighted sum, from zero state. Stress 19 and decay 1051 put the blend 16 above a step
+  // (16 x 19 x 1051 = 78 x 4096 + 16), so an error of 17 or more downwards in the update's adder tree takes the
+  // update from 78 to 77. Weight 4095 carries that step to the residual (77 to 76) and gain 511 to the rounded
+  // correction (10 to 9). The other red weights are zero.
+  task automatic blend_frames(int width_value, int lines);
+    for (int i = 0; i < 12; i++) packet_values[i] = (i < 4) ? 32'd256 : (i >= 8) ? 32'd0 : random32();
+    packet_values[2] = 32'd1051;
+    packet_values[10] = 32'd4095;
+    push_packet(16'h0010, 12, 4);
+    write_one(16'h0100 + 16'(RESIDUAL_BIN), {4'(random32()), 10'd19, 9'd511, 9'd0}, 0);
+    write_one(16'h0000, 32'd3, 0);
+    red_bin = RESIDUAL_BIN;
+    for (int frame = 0; frame < 3; frame++) push_frame(width_value, lines, 20, 100, 1'b0);
+    red_bin = -1;
+  endtask
+
   task automatic run_reset();
     int first;
     $display("RUN reset: power-up reset, then a 32-cycle reset in mid-frame with a transfer offered at every edge,");
@@ -1860,7 +1877,8 @@
     $display("RUN reset: a transfer and a drain credit at edge S, the fabric granting only the drain credits that are needed,");
     $display("RUN reset: then bypass with reset values and three bypass frames, in which pix_in_ready must stay high,");
     $display("RUN reset: tables kept, WIDTH 3840 and zero coefficients by default; then a zero-state frame whose red");
-    $display("RUN reset: residual sums lie 28 above a multiple of 4096, and a frame after a lone write of DECAY[0][0]");
+    $display("RUN reset: residual sums lie 28 above a multiple of 4096, and a frame after a lone write of DECAY[0][0];");
+    $display("RUN reset: then a zero-state frame whose red update of term 2 lies 16 above a step");
     watchdog = 100000;
     reset_engine(40);
     configure(1024, 4);
@@ -1900,8 +1918,9 @@
     load_coefficients(4);
     push_frame(3840, 3, 20, 100, 1'b0);
     residual_frames(3840, 3);
+    blend_frames(3840, 3);
     wait_quiet("reset");
-    expect_frames(8, 3, 3);
+    expect_frames(11, 4, 3);
     finish_run();
   endtask
 
@@ -2181,7 +2200,7 @@
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("case=%s", case_name)) case_name = "";
-    if (!$value$plusargs("case_dir=%s", case_folder)) case_folder = "tests/cases";
+    if (!$value$plusargs("case_dir=%s", case_folder)) case_folder = "build/eco1/src/tests/cases";
     seed = 1;
     for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
     void'($value$plusargs("seed=%d", seed));

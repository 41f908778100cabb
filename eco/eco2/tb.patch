--- a/tb/isc_top_tb.sv
+++ b/tb/isc_top_tb.sv
@@ -89,7 +89,7 @@
   // run bookkeeping
   string test_name = "workload";
   string case_name = "";
-  string case_folder = "build/eco1/src/tests/cases";
+  string case_folder = "build/eco2/src/tests/cases";
   longint cycle = 0;
   longint watchdog = 400000;
   int errors = 0;
@@ -132,9 +132,14 @@
     return {random32(), random32(), random32(), random32()};
   endfunction
 
+  // codes 0 and 1 drawn this often, none unless set
+  int black_percent = 0;
+
   // Codes lean towards both ends of the range so that both clamps are reached.
   function automatic logic [9:0] random_code();
-    int pick = random_below(16);
+    int pick;
+    if (black_percent > 0 && chance(black_percent)) return 10'(random_below(2));
+    pick = random_below(16);
     if (pick == 0) return 10'(random_below(24));
     if (pick == 1) return 10'(1023 - random_below(24));
     return 10'(random32());
@@ -203,6 +208,7 @@
     y = code - ((gain * residual + 2048) >>> 12) - offset;
     if (y < 0) y = 0;
     if (y > 1023) y = 1023;
+    if (code == 0) y = 0;
 
     dither = (index + 37 * frame_count) % 256;
     dither = (dither << 8) | dither;
@@ -315,11 +321,29 @@
   logic [119:0] expect_out_input [QUEUE];
   int expect_out_fill [QUEUE];
   logic [119:0] expect_out_stale [QUEUE];
+  int expect_out_start [QUEUE];
   int expect_out_write = 0;
   int expect_out_read = 0;
   int outputs_total = 0;
   int early_outputs = 0;
 
+  // Frames of the black run, planned by frame start. Frame starts are counted
+  // across resets, unlike the frame count of the dither.
+  localparam int PLANNED_FRAMES = 64;
+  localparam int FRAME_UNPLANNED = 0;
+  localparam int FRAME_COMPENSATED = 1;
+  localparam int FRAME_ZERO_RESET = 2;
+  localparam int FRAME_ZERO_ENTRY = 3;
+  localparam int FRAME_BYPASS = 4;
+  localparam int BLACK_CASES = 10;
+  int frame_starts = 0;
+  int plan_kind [PLANNED_FRAMES];
+  int plan_offset [PLANNED_FRAMES];
+  int plan_width [PLANNED_FRAMES];
+  int black_seen [BLACK_CASES][3];
+  int black_wrong [BLACK_CASES];
+  int frames_before [3];
+
   // Expected drained words: the new slices, and the fill word for the slices of
   // pixels that did not arrive. A group that no pixel reached is drained as
   // filled, a partly filled group with bits 31:30 of every slice cleared.
@@ -560,6 +584,7 @@
     expect_out_input[slot] = source;
     expect_out_fill[slot] = fill_index;
     expect_out_stale[slot] = stale_result;
+    expect_out_start[slot] = frame_starts;
     expect_out_frame[slot] = frame_count;
     expect_out_line[slot] = in_frame ? line : -1;
     expect_out_position[slot] = position;
@@ -600,6 +625,16 @@
     line_id++;
   endfunction
 
+  function automatic void check_plan();
+    int kind = (frame_starts < PLANNED_FRAMES) ? plan_kind[frame_starts] : FRAME_UNPLANNED;
+    bit zero = kind == FRAME_ZERO_RESET || kind == FRAME_ZERO_ENTRY;
+    if (kind == FRAME_UNPLANNED) return;
+    if (frame_compensated != (kind != FRAME_BYPASS) || frame_zero != zero)
+      scenario_error($sformatf("frame start %0d was planned %s", frame_starts,
+                               (kind == FRAME_BYPASS) ? "not compensated" :
+                               zero ? "compensated from zero state" : "compensated from its state"));
+  endfunction
+
   // waits for the deciding fill word
   function automatic bit frame_start(longint when);
     bit early = in_frame && line < frame_height;
@@ -636,6 +671,7 @@
     end
 
     frame_count++;
+    frame_starts++;
     frame_decay = decay_register;
     frame_weight = weight_register;
     settling = 1'b0;
@@ -649,6 +685,7 @@
     end else begin
       bypass_frames++;
     end
+    check_plan();
     frame_width = width;
     frame_height = height;
     in_frame = 1'b1;
@@ -798,6 +835,68 @@
     end
   endfunction
 
+  function automatic string black_case(int index);
+    case (index)
+      0: return "x 0 compensated, O -256 and G 0";
+      1: return "x 0 compensated, O -1, G 1 and R at most 2,047";
+      2: return "x 0 in the zero-state frame after reset, O -256 and G 0";
+      3: return "x 0 in the zero-state frame after reset, O -1 and G 1";
+      4: return "x 0 in the zero-state frame on entering compensation, O -256 and G 0";
+      5: return "x 0 in the zero-state frame on entering compensation, O -1 and G 1";
+      6: return "x 1 compensated with a negative offset";
+      7: return "x 0 in a bypass frame";
+      8: return "x 0 beyond W/4 transfers of a compensated line";
+      default: return "x 1 not compensated";
+    endcase
+  endfunction
+
+  function automatic string black_values(int index);
+    case (index)
+      0, 2, 4: return "0, 256 under revision 1.1";
+      1, 3, 5: return "0, 1 under revision 1.1";
+      6: return "1 - O (257 or 2) under both revisions";
+      7, 8: return "0 under both revisions";
+      default: return "1 under both revisions";
+    endcase
+  endfunction
+
+  // Codes 0 and 1 of a planned frame against fixed values. The plan keeps G R
+  // below 2048 in bin 0, so the rounded correction is 0 and y = 1 - O for x 1.
+  function automatic void check_black(int slot);
+    int start = expect_out_start[slot];
+    int kind, offset, code, result, expected, old_rule, index;
+    bit compensated;
+    if (expect_out_line[slot] < 0 || start >= PLANNED_FRAMES || plan_kind[start] == FRAME_UNPLANNED) return;
+    kind = plan_kind[start];
+    offset = plan_offset[start];
+    compensated = kind != FRAME_BYPASS && expect_out_position[slot] < plan_width[start] / 4;
+    for (int lane = 0; lane < 4; lane++)
+      for (int color = 0; color < 3; color++) begin
+        code = int'(expect_out_input[slot][30 * lane + 20 - 10 * color +: 10]);
+        result = int'(pix_out_data[30 * lane + 20 - 10 * color +: 10]);
+        if (code > 1) continue;
+        expected = code;
+        old_rule = code;
+        if (!compensated) begin
+          index = (code == 1) ? 9 : (kind == FRAME_BYPASS) ? 7 : 8;
+        end else if (code == 1) begin
+          index = 6;
+          expected = 1 - offset;
+          old_rule = expected;
+        end else begin
+          index = (kind == FRAME_ZERO_RESET) ? 2 : (kind == FRAME_ZERO_ENTRY) ? 4 : 0;
+          if (offset != -256) index++;
+          old_rule = -offset;
+        end
+        black_seen[index][color]++;
+        if (result != expected) begin
+          black_wrong[index]++;
+          fail($sformatf("black output %0d (%s) pixel %0d color %0d, %s: got %0d, expected %0d (%0d under revision 1.1)",
+                         expect_out_read, where_out(slot), lane, color, black_case(index), result, expected, old_rule));
+        end
+      end
+  endfunction
+
   function automatic void check_output();
     logic [121:0] actual = {pix_out_sof, pix_out_eol, pix_out_data};
     int slot = expect_out_read & (QUEUE - 1);
@@ -819,6 +918,7 @@
                        expect_out[slot][121], expect_out[slot][120], expect_out[slot][119:0]));
         if (errors <= 3 && expect_out_fill[slot] >= 0) explain_output(slot);
       end
+      check_black(slot);
       expect_out_read++;
     end
     if (case_active) begin
@@ -2143,6 +2243,95 @@
     push_frame(256, 2, 4, 0, 1'b0);
     wait_quiet("coefficients");
     expect_frames(6, 1, 0);
+
+    // the black frames follow in this run, since the bench is held to twelve runs
+    run_black();
+  endtask
+
+  // Bin 0 of every color with stress 1023. With every decay 4095 and every weight 128, four terms give R = 2,045
+  // from zero state, and no state gives more than 2,047.
+  task automatic black_entries(int gain, int offset);
+    for (int color = 0; color < 3; color++)
+      write_one(16'h0100 + 16'(64 * color), {4'(random32()), 10'd1023, 9'(gain), 9'(offset)}, 2);
+  endtask
+
+  task automatic black_setup(int gain, int offset);
+    load_tables(4);
+    for (int i = 0; i < 48; i++) packet_values[i] = {20'(random32()), (i & 8) ? 12'd128 : 12'd4095};
+    push_packet(16'h0010, 48, 2);
+    black_entries(gain, offset);
+    set_mode(32'd1, 256, 3, 2);
+  endtask
+
+  int planned_frames = 0;
+
+  task automatic black_frame(int kind, int offset, int long_line, int frame_gap);
+    planned_frames++;
+    plan_kind[planned_frames] = kind;
+    plan_offset[planned_frames] = offset;
+    plan_width[planned_frames] = 256;
+    shape_frame(256, 3);
+    if (long_line >= 0) line_length[long_line] = 256 / 4 + 5;
+    push_lines(3, 8, frame_gap, 1'b0);
+  endtask
+
+  task automatic run_black();
+    $display("RUN black: W 256, H 3, most color codes 0 or 1; bin 0 of every color holds stress 1023 with gain 0 and");
+    $display("RUN black: offset -256 or with gain 1 and offset -1, every decay is 4095 and every weight 128, so G R stays");
+    $display("RUN black: below 2,048; x 0 must leave as 0 in compensated frames, in the zero-state frames after a reset");
+    $display("RUN black: and on entering compensation from bypass, in bypass frames and beyond W/4 transfers of a line;");
+    $display("RUN black: x 1 must leave as 1 - O where compensated and as 1 elsewhere; every output and drained word is");
+    $display("RUN black: also checked against the model");
+    watchdog = cycle + 80000;
+    black_percent = 70;
+    frames_before[0] = compensated_frames;
+    frames_before[1] = zero_frames;
+    frames_before[2] = bypass_frames;
+    planned_frames = frame_starts;
+    reset_engine(40);
+
+    // compensation written in the first blanking after reset
+    black_setup(0, -256);
+    black_frame(FRAME_ZERO_RESET, -256, -1, 300);
+    black_frame(FRAME_COMPENSATED, -256, 1, 20);
+    black_entries(1, -1);
+    black_frame(FRAME_COMPENSATED, -1, 2, 20);
+    black_frame(FRAME_COMPENSATED, -1, -1, 20);
+    wait_quiet("first compensated frames");
+
+    // The fill has begun the next frame when the bypass write arrives, so that frame still runs compensated.
+    write_one(16'h0000, 32'd0, 4);
+    black_frame(FRAME_COMPENSATED, -1, -1, 20);
+    black_frame(FRAME_BYPASS, -1, 0, 20);
+    black_entries(0, -256);
+    black_frame(FRAME_BYPASS, -256, -1, 20);
+    write_one(16'h0000, 32'd1, 4);
+    black_frame(FRAME_ZERO_ENTRY, -256, -1, 300);
+    black_frame(FRAME_COMPENSATED, -256, -1, 20);
+    wait_quiet("frames around bypass");
+
+    reset_engine(RESET_CYCLES);
+    black_setup(1, -1);
+    black_frame(FRAME_ZERO_RESET, -1, -1, 300);
+    black_frame(FRAME_COMPENSATED, -1, -1, 20);
+    wait_quiet("frames after the second reset");
+    write_one(16'h0000, 32'd0, 4);
+    black_frame(FRAME_COMPENSATED, -1, -1, 20);
+    black_frame(FRAME_BYPASS, -1, -1, 20);
+    write_one(16'h0000, 32'd1, 4);
+    black_frame(FRAME_ZERO_ENTRY, -1, -1, 300);
+    black_frame(FRAME_COMPENSATED, -1, 1, 20);
+    wait_quiet("black");
+    expect_frames(frames_before[0] + 12, frames_before[1] + 4, frames_before[2] + 3);
+
+    for (int index = 0; index < BLACK_CASES; index++) begin
+      $display("CHECK black: %s: %s; red %0d, green %0d, blue %0d codes, %0d wrong", black_case(index),
+               black_values(index), black_seen[index][0], black_seen[index][1], black_seen[index][2],
+               black_wrong[index]);
+      for (int color = 0; color < 3; color++)
+        if (black_seen[index][color] == 0)
+          scenario_error($sformatf("black: color %0d has no code for %s", color, black_case(index)));
+    end
     finish_run();
   endtask
 
@@ -2171,6 +2360,7 @@
       "reset_traffic": run_reset_traffic();
       "reset_random": run_reset_random();
       "coefficients": run_coefficients();
+      "black": run_black();
       "case": run_case();
       default: begin
         fail({"unknown test ", test_name});
@@ -2194,13 +2384,22 @@
         table_written[color][bin] = 1'b0;
       end
     for (int i = 0; i < 64; i++) mark_cycle[i] = 0;
+    for (int i = 0; i < PLANNED_FRAMES; i++) begin
+      plan_kind[i] = FRAME_UNPLANNED;
+      plan_offset[i] = 0;
+      plan_width[i] = MAX_WIDTH;
+    end
+    for (int index = 0; index < BLACK_CASES; index++) begin
+      black_wrong[index] = 0;
+      for (int color = 0; color < 3; color++) black_seen[index][color] = 0;
+    end
     for (int i = 0; i < 4; i++) group_word[i] = '0;
     for (int parity = 0; parity < 2; parity++)
       for (int i = 0; i < 960; i++) slot_word[parity][i] = '0;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("case=%s", case_name)) case_name = "";
-    if (!$value$plusargs("case_dir=%s", case_folder)) case_folder = "build/eco1/src/tests/cases";
+    if (!$value$plusargs("case_dir=%s", case_folder)) case_folder = "build/eco2/src/tests/cases";
     seed = 1;
     for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
     void'($value$plusargs("seed=%d", seed));

--- a/tb/isc_top_tb.sv
+++ b/tb/isc_top_tb.sv
@@ -15,6 +15,7 @@
   localparam int FABRIC_LATENCY_BOUND = 8;
   localparam int SLOW_FABRIC_LATENCY = 20;
   localparam int ANSWER_QUEUE = 64;
+  localparam int SUSTAINED_HEIGHT = 20;
 
   // A frame start counts as in step with the fill only when the fill word that
   // resynchronises the stream was sent at least this many cycles earlier. Tests
@@ -89,7 +90,9 @@
   // run bookkeeping
   string test_name = "workload";
   string case_name = "";
-  string case_folder = "build/eco2/src/tests/cases";
+  string case_folder = "build/low_power_eco3/src/tests/cases";
+  string phase_name = "";
+  bit phase_given = 1'b0;
   longint cycle = 0;
   longint watchdog = 400000;
   int errors = 0;
@@ -256,6 +259,7 @@
   int line_taken [LINE_TAGS];
   int line_number [LINE_TAGS];
   int line_frame [LINE_TAGS];
+  longint line_refused [LINE_TAGS];
   int next_tag = 0;
 
   // transfers taken by the engine, in order
@@ -286,6 +290,12 @@
   longint fill_pause_to = 0;
   bit fill_hold_frame = 1'b0;
   bit fill_drop_sof = 1'b0;
+  int fill_insert = 0;
+  bit hold_armed = 1'b0;
+  bit hold_active = 1'b0;
+  int hold_target = 0;
+  int hold_held = 0;
+  longint hold_from = 0;
   int fill_budget = -1;
   int fill_sof_sent = 0;
   int drain_position = 0;
@@ -343,6 +353,7 @@
   int black_seen [BLACK_CASES][3];
   int black_wrong [BLACK_CASES];
   int frames_before [3];
+  int frames_skipped [3] = '{0, 0, 0};
 
   // Expected drained words: the new slices, and the fill word for the slices of
   // pixels that did not arrive. A group that no pixel reached is drained as
@@ -408,6 +419,11 @@
 
   // fill limit while a change is pending
   int fill_limit = -1;
+  int frame_fill_start = 0;
+
+  // drains that must leave before the first fill credit under new settings
+  bit apply_watch = 1'b0;
+  int apply_drains = 0;
 
   // slot contents for mismatch reports
   logic [127:0] slot_word [2][960];
@@ -459,6 +475,7 @@
     width = MAX_WIDTH;
     height = MAX_HEIGHT;
     fill_limit = -1;
+    apply_watch = 1'b0;
     pending = 1'b0;
     mode_written = 1'b0;
     zero_next = 1'b0;
@@ -499,6 +516,9 @@
     drain_answer_read = drain_answer_write;
     fill_check_pulses = 0;
     fill_check_words = 0;
+    fill_insert = 0;
+    hold_armed = 1'b0;
+    hold_active = 1'b0;
   endfunction
 
   // configuration
@@ -558,6 +578,10 @@
       zero_next = 1'b1;
       control[1] = 1'b0;
     end
+    // After a cut the fill restarts at the boundary that its credits were held at.
+    if (out_of_step && fill_limit >= 0) fill_read = fill_limit;
+    out_of_step = 1'b0;
+    if (entering) fill_read = fill_log_write;
     compensate = next_compensate;
     width = next_width;
     height = next_height;
@@ -610,8 +634,10 @@
 
   function automatic void early_frame_start();
     if (!frame_compensated) return;
-    if (pending) scenario_error("early frame start while a settings change is pending");
+    if (pending && frame_fill_start + frame_width / 4 * frame_height < fill_limit)
+      scenario_error("early frame start while a settings change is pending, before the last frame under the old settings");
     out_of_step = 1'b1;
+    if (frame_zero) zero_next = 1'b1;
     if (position > 0 && line == 0) fill_read++;
     // The interrupted line stays queued as optional: the words that the drain
     // had sent before the frame start leave, how many depends on the timing.
@@ -625,6 +651,14 @@
     line_id++;
   endfunction
 
+  // A fill word out of step inside a frame acts as an early frame start at the next group boundary.
+  function automatic void fill_out_of_step();
+    if (!frame_compensated) return;
+    if (position % 4 != 0) scenario_error("fill word out of step while a group is open");
+    early_frame_start();
+    frame_compensated = 1'b0;
+  endfunction
+
   function automatic void check_plan();
     int kind = (frame_starts < PLANNED_FRAMES) ? plan_kind[frame_starts] : FRAME_UNPLANNED;
     bit zero = kind == FRAME_ZERO_RESET || kind == FRAME_ZERO_ENTRY;
@@ -688,6 +722,7 @@
     check_plan();
     frame_width = width;
     frame_height = height;
+    frame_fill_start = fill_read;
     in_frame = 1'b1;
     line = 0;
     position = 0;
@@ -715,10 +750,15 @@
   endfunction
 
   function automatic void finish_group(int group);
+    // a zero-state frame drains zero slices for pixels that did not arrive
+    if (frame_zero)
+      for (int lane = 0; lane < 4; lane++)
+        for (int member = 0; member < 4; member++)
+          if (!group_have[member]) group_word[lane][32 * member +: 32] = '0;
     for (int lane = 0; lane < 4; lane++)
       if (4 * group + lane < 960) slot_word[stream_line % 2][4 * group + lane] = group_word[lane];
     for (int lane = 0; lane < 4; lane++)
-      expect_drain(group_word[lane], ~group_have, fill_read + 4 * group + lane,
+      expect_drain(group_word[lane], frame_zero ? 4'b0000 : ~group_have, fill_read + 4 * group + lane,
                    line == 0 && group == 0 && lane == 0, 4 * group + lane);
     group_have = '0;
   endfunction
@@ -774,7 +814,9 @@
       if (line == frame_height) begin
         in_frame = 1'b0;
         if (pending && (!frame_compensated || fill_read >= fill_limit)) begin
+          apply_drains = expect_drain_write;
           void'(apply_settings());
+          apply_watch = compensate;
           settling = 1'b1;
         end
       end
@@ -1023,6 +1065,13 @@
       fail("fill_credit pulse while the engine has not been compensating since reset");
   endfunction
 
+  // first expected drained word before the mark that has not left, optional words aside
+  function automatic int undrained(int mark);
+    for (int index = expect_drain_read; index < mark; index++)
+      if (!expect_drain_optional[index & (QUEUE - 1)]) return index;
+    return -1;
+  endfunction
+
   function automatic void note_answer(longint latency, inout longint least, inout longint most);
     if (least < 0 || latency < least) least = latency;
     if (latency > most) most = latency;
@@ -1034,12 +1083,31 @@
       if (fill_check_words >= fill_check_pulses) fail("fill word sent without a credit held by the fabric");
       else note_answer(cycle - fill_credit_cycle[fill_check_words % ANSWER_QUEUE], fill_answer_least, fill_answer_most);
       fill_check_words++;
+      if (hold_armed) begin
+        hold_armed = 1'b0;
+        hold_active = 1'b1;
+        hold_target = fill_check_pulses;
+        hold_held = fill_check_pulses - fill_check_words + 1;
+        hold_from = cycle;
+      end
     end
+
     if (fill_credit === 1'b1) begin
       if (first_credit_edge < 0) begin
         first_credit_edge = cycle - start_edge;
         $display("CHECK reset %0d: first fill credit at edge S+%0d", resets, first_credit_edge);
       end
+      if (hold_active)
+        fail($sformatf("fill credit with %0d of the %0d credits held at the out-of-step fill word of cycle %0d unanswered",
+                       hold_target - fill_check_words, hold_held, hold_from));
+      if (apply_watch) begin
+        apply_watch = 1'b0;
+        if (undrained(apply_drains) >= 0)
+          fail($sformatf("fill credit under the new settings before drained word %0d of the frame under the old ones",
+                         undrained(apply_drains)));
+        else
+          $display("CHECK first fill credit under the new settings at cycle %0d, after the old frame had drained", cycle);
+      end
       fill_credit_cycle[fill_check_pulses % ANSWER_QUEUE] = cycle;
       fill_check_pulses++;
       fill_held++;
@@ -1049,6 +1117,11 @@
       if (fill_held > FILL_FIFO_WORDS)
         fail($sformatf("the fabric holds %0d fill credits, more than the fill FIFO", fill_held));
     end
+    if (hold_active && fill_check_words >= hold_target) begin
+      hold_active = 1'b0;
+      $display("CHECK no fill credit from the out-of-step fill word of cycle %0d until the %0d credits held then were answered at cycle %0d",
+               hold_from, hold_held, cycle);
+    end
     if (drain_valid === 1'b1) begin
       if (drain_granted - drain_received < 1) fail("drain word sent without a drain credit held by the engine");
       drain_received++;
@@ -1082,7 +1155,10 @@
     end
     tag = scaler_tag[slot];
     if (tag >= 0) line_offered[tag % LINE_TAGS]++;
-    if (pix_in_ready !== 1'b1) return;
+    if (pix_in_ready !== 1'b1) begin
+      if (tag >= 0 && line_refused[tag % LINE_TAGS] < 0) line_refused[tag % LINE_TAGS] = cycle;
+      return;
+    end
     if (keep && first_taken_edge < 0) begin
       first_taken_edge = cycle - start_edge;
       $display("CHECK reset %0d: first transfer taken at edge S+%0d", resets, first_taken_edge);
@@ -1179,6 +1255,18 @@
                  drained_cycle[drain_answer_read % ANSWER_QUEUE] + longint'(fabric_latency) <= cycle + 1);
 
     if (fill_due && fill_budget != 0 && !paused(fill_pause_percent, fill_pause_from, fill_pause_to) &&
+        !(fill_hold_frame && fabric_position == 0) && fill_insert > 0 && fabric_position == 0) begin
+      next_fill_valid = 1'b1;
+      next_fill_data = random_word();
+      next_fill_sof = 1'b0;
+      fill_log_data[fill_log_write & (QUEUE - 1)] = next_fill_data;
+      fill_log_sof[fill_log_write & (QUEUE - 1)] = 1'b0;
+      fill_log_cycle[fill_log_write & (QUEUE - 1)] = cycle + 1;
+      fill_log_write++;
+      fill_words_total++;
+      fill_held--;
+      fill_insert--;
+    end else if (fill_due && fill_budget != 0 && !paused(fill_pause_percent, fill_pause_from, fill_pause_to) &&
         !(fill_hold_frame && fabric_position == 0)) begin
       if (fabric_position == 0) fabric_frame_words = fabric_next_frame_words;
       next_fill_valid = 1'b1;
@@ -1387,6 +1475,7 @@
         tag = next_tag;
         line_offered[tag % LINE_TAGS] = 0;
         line_taken[tag % LINE_TAGS] = 0;
+        line_refused[tag % LINE_TAGS] = -1;
         line_number[tag % LINE_TAGS] = l;
         line_frame[tag % LINE_TAGS] = frames_pushed;
         next_tag++;
@@ -1532,7 +1621,49 @@
 
   // runs
 
+  // the run that each phase belongs to
+  function automatic string phase_run(string name);
+    case (name)
+      "settings_a", "settings_b", "last_word": return "config";
+      "sustained_rate": return "back_to_back";
+      "reentry", "zero_a", "zero_b": return "modes";
+      "credit_hold", "write_queues", "write_queues_random": return "edges";
+      default: return "";
+    endcase
+  endfunction
+
+  function automatic bit whole_run();
+    return !phase_given;
+  endfunction
+
+  function automatic bit phase_on(string name);
+    return !phase_given || phase_name == name;
+  endfunction
+
+  // frames since the counts were noted
+  task automatic note_frames();
+    frames_before[0] = compensated_frames;
+    frames_before[1] = zero_frames;
+    frames_before[2] = bypass_frames;
+  endtask
+
+  task automatic expect_more_frames(int compensated, int zero, int uncompensated);
+    count_frames(frames_before[0] + compensated, frames_before[1] + zero, frames_before[2] + uncompensated);
+  endtask
+
+  // totals of the whole run, the frames of skipped phases included
   task automatic expect_frames(int compensated, int zero, int uncompensated);
+    count_frames(compensated - frames_skipped[0], zero - frames_skipped[1], uncompensated - frames_skipped[2]);
+  endtask
+
+  // A phase run alone counts the frames before it as the whole run plans them here.
+  task automatic skip_frames(int compensated, int zero, int uncompensated);
+    frames_skipped[0] = compensated - compensated_frames;
+    frames_skipped[1] = zero - zero_frames;
+    frames_skipped[2] = uncompensated - bypass_frames;
+  endtask
+
+  task automatic count_frames(int compensated, int zero, int uncompensated);
     if (compensated_frames != compensated || zero_frames != zero || bypass_frames != uncompensated)
       scenario_error($sformatf("the run took %0d compensated frames (%0d from zero) and %0d others, planned %0d (%0d) and %0d",
                                compensated_frames, zero_frames, bypass_frames, compensated, zero, uncompensated));
@@ -1544,6 +1675,48 @@
     set_mode(32'd1, width_value, height_value, 2);
   endtask
 
+  // start of a phase run alone that follows compensated frames
+  task automatic settle(int width_value, int height_value);
+    configure(width_value, height_value);
+    for (int frame = 0; frame < 3; frame++) push_frame(width_value, height_value, 4, (frame == 0) ? 300 : 20, 1'b0);
+    wait_quiet("settled start");
+  endtask
+
+  // the frames that the fill had begun under the old settings, for a single register write
+  task automatic frames_begun(output int frames);
+    wait_scaler();
+    wait_cycles(4);
+    frames = pending ? (fill_limit - fill_read) / (width / 4 * height) : 0;
+    if (pending && frames < 1) scenario_error("no frame was begun under the old settings");
+    if (pending) $display("CHECK %0d frames begun under W %0d, H %0d before the change", frames, width, height);
+  endtask
+
+  // Frames that the fill had begun before a change was written run with the old settings.
+  int old_frames = 0;
+
+  task automatic change_settings(logic [31:0] control_value, int width_value, int height_value);
+    int old_width = width;
+    int old_height = height;
+    set_mode(control_value, width_value, height_value, 4);
+    frames_begun(old_frames);
+    for (int frame = 0; frame < old_frames; frame++) push_frame(old_width, old_height, 4, 20, 1'b0);
+  endtask
+
+  // Line 0 full and the others ending early at random, each frame after the engine has settled and followed
+  // at once by a full frame. Write queues fill most often in this shape.
+  task automatic short_line_frames(int width_value, int lines, int frames);
+    for (int frame = 0; frame < frames; frame++) begin
+      shape_frame(width_value, lines);
+      for (int l = 1; l < lines; l++) begin
+        if (chance(90)) line_length[l] = 1 + random_below(chance(80) ? 3 : width_value / 4);
+        line_idle[l] = chance(80) ? 0 : 1 + random_below(3);
+      end
+      wait_quiet("settled before a frame of short lines");
+      push_lines(lines, 0, random_below(21), 1'b0);
+      push_frame(width_value, lines, 0, 0, 1'b0);
+    end
+  endtask
+
   task automatic print_rates(int first_tag, int last_tag, string label);
     for (int tag = first_tag; tag < last_tag; tag++)
       $display("RATE %s frame %0d line %0d: %0.4f pixels per offered cycle (%0d transfers in %0d offered cycles)",
@@ -1610,6 +1783,7 @@
         tag = next_tag;
         line_offered[tag % LINE_TAGS] = 0;
         line_taken[tag % LINE_TAGS] = 0;
+        line_refused[tag % LINE_TAGS] = -1;
         line_number[tag % LINE_TAGS] = line_in_frame;
         line_frame[tag % LINE_TAGS] = frames - 1;
         next_tag++;
@@ -1640,7 +1814,7 @@
     real rate;
     $display("RUN workload: case workload (W 3840, H 8, five frames, compensation on, tables and coefficients loaded by packets)");
     $display("RUN workload: at 20 idle cycles a line; outputs and drained words against the model and the case files;");
-    $display("RUN workload: FIGURE pixels_per_offered_cycle over lines 1 and up of every frame");
+    $display("RUN workload: FIGURE workload_pixels_per_offered_cycle over lines 1 and up of every frame");
     watchdog = 150000;
     idle_garbage = 1'b0;
     reset_engine(40);
@@ -1653,8 +1827,8 @@
     $display("FIGURE frames_end_ns %0.1f", $realtime);
     print_rates(first, next_tag, "workload");
     rate = measured_rate(first, next_tag);
-    $display("FIGURE pixels_per_offered_cycle %0.4f", rate);
-    judge_rate(rate, "sustained rate");
+    $display("FIGURE workload_pixels_per_offered_cycle %0.4f", rate);
+    judge_rate(rate, "workload rate");
     finish_run();
   endtask
 
@@ -1717,6 +1891,7 @@
     logic [119:0] data;
     logic [31:0] control_value;
     int start;
+    int frames;
     $display("RUN config: blanking transfers pass unchanged, empty and unknown-address packets, every register with ignored bits,");
     $display("RUN config: a table packet as the first blanking transfer (writes held 32 cycles), a packet cut by pix_in_sof,");
     $display("RUN config: WIDTH 0 taken as 3840 and HEIGHT 0 as 2160 (a 2160-line bypass frame ending in a packet)");
@@ -1724,111 +1899,314 @@
     gap_percent = 10;
     reset_engine(40);
 
-    // blanking transfers and an empty packet
-    push_blanking(5);
-    data = random_wide();
-    data[119:96] = SIGNATURE ^ 24'h000001;
-    push(data, 1'b0, 1'b1, 1, -1, 0);
-    data = random_wide();
-    data[119:96] = 24'h000000;
-    data[95:72] = SIGNATURE;
-    push(data, 1'b0, 1'b0, 0, -1, 0);
-    push_packet(16'h0001, 0, 2);
-    push_blanking(2);
-
-    // addresses that hold no register
-    for (int i = 0; i < 256; i++) packet_values[i] = random32();
-    push_packet(16'h0003, 13, 1);
-    push_packet(16'h0040, 192, 1);
-    push_packet(16'h01C0, 64, 1);
-    push_packet(16'h0200, 16, 1);
-    push_packet(16'hFFF0, 16, 1);
-
-    load_tables(1);
-    load_coefficients(1);
-    control_value = random32();
-    control_value[1:0] = 2'b01;
-    set_mode(control_value, int'({20'(random32()), 12'h10F}), int'({20'(random32()), 12'h003}), 1);
+    if (whole_run()) begin
+      // blanking transfers and an empty packet
+      push_blanking(5);
+      data = random_wide();
+      data[119:96] = SIGNATURE ^ 24'h000001;
+      push(data, 1'b0, 1'b1, 1, -1, 0);
+      data = random_wide();
+      data[119:96] = 24'h000000;
+      data[95:72] = SIGNATURE;
+      push(data, 1'b0, 1'b0, 0, -1, 0);
+      push_packet(16'h0001, 0, 2);
+      push_blanking(2);
+
+      // addresses that hold no register
+      for (int i = 0; i < 256; i++) packet_values[i] = random32();
+      push_packet(16'h0003, 13, 1);
+      push_packet(16'h0040, 192, 1);
+      push_packet(16'h01C0, 64, 1);
+      push_packet(16'h0200, 16, 1);
+      push_packet(16'hFFF0, 16, 1);
+
+      load_tables(1);
+      load_coefficients(1);
+      control_value = random32();
+      control_value[1:0] = 2'b01;
+      set_mode(control_value, int'({20'(random32()), 12'h10F}), int'({20'(random32()), 12'h003}), 1);
+
+      // table packet right after the frame
+      shape_frame(256, 3);
+      push_lines(3, 6, 600, 1'b0, 2, 63, 1);
+      for (int i = 0; i < 192; i++) packet_values[i] = {4'(random32()), random_entry()};
+      push({SIGNATURE, 8'd192, 16'h0100, 72'(random_wide())}, 1'b0, 1'b1, 0, -1, 0);
+      for (int i = 0; i < 192; i++)
+        push({24'(random32()), 64'(random_wide()), packet_values[i]}, 1'b0, 1'(random32()), 0, -1, i == 7 ? 2 : 0);
+      push_frame(256, 3, 6, 40, 1'b0);
 
-    // table packet right after the frame
-    shape_frame(256, 3);
-    push_lines(3, 6, 600, 1'b0, 2, 63, 1);
-    for (int i = 0; i < 192; i++) packet_values[i] = {4'(random32()), random_entry()};
-    push({SIGNATURE, 8'd192, 16'h0100, 72'(random_wide())}, 1'b0, 1'b1, 0, -1, 0);
-    for (int i = 0; i < 192; i++)
-      push({24'(random32()), 64'(random_wide()), packet_values[i]}, 1'b0, 1'(random32()), 0, -1, i == 7 ? 2 : 0);
-    push_frame(256, 3, 6, 40, 1'b0);
-
-    // packet cut by a frame start
-    push_blanking(3);
-    for (int i = 0; i < 48; i++) packet_values[i] = {20'(random32()), 12'(random_below(4096))};
-    push({SIGNATURE, 8'd48, 16'h0010, 72'(random_wide())}, 1'b0, 1'b0, 3, -1, 0);
-    for (int i = 0; i < 5; i++)
-      push({88'(random_wide()), packet_values[i]}, 1'b0, 1'(random32()), 0, -1, 0);
-    gap_percent = 0;
-    push_frame(256, 3, 6, 0, 1'b0);
-    gap_percent = 10;
+      // packet cut by a frame start
+      push_blanking(3);
+      for (int i = 0; i < 48; i++) packet_values[i] = {20'(random32()), 12'(random_below(4096))};
+      push({SIGNATURE, 8'd48, 16'h0010, 72'(random_wide())}, 1'b0, 1'b0, 3, -1, 0);
+      for (int i = 0; i < 5; i++)
+        push({88'(random_wide()), packet_values[i]}, 1'b0, 1'(random32()), 0, -1, 0);
+      gap_percent = 0;
+      push_frame(256, 3, 6, 0, 1'b0);
+      gap_percent = 10;
+
+      // WIDTH 0 while compensating
+      write_one(16'h0001, 32'h0000_0000, 4);
+      push_blanking(2);
+      push_frame(256, 3, 6, 40, 1'b0);
+      gap_percent = 0;
+      push_frame(3840, 3, 20, 60, 1'b0);
+      write_one(16'h0000, 32'h0000_0000, 4);
+      push_frame(3840, 3, 20, 60, 1'b0);
+      push_frame(16, 3, 2, 40, 1'b0);
+
+      // HEIGHT 0 in bypass
+      set_mode(32'd0, 16, 0, 4);
+      shape_frame(16, 2160);
+      start = scaler_write;
+      push_lines(2160, 0, 20, 1'b0);
+      data = scaler_data[(start + 4 * 2159) & (QUEUE - 1)];
+      data[119:96] = SIGNATURE;
+      data[95:88] = 8'd1;
+      scaler_data[(start + 4 * 2159) & (QUEUE - 1)] = data;
+      write_one(16'h0018, 32'h0000_0123, 0);
+      push_blanking(3);
+
+      wait_quiet("config");
+      if (mark_cycle[2] - mark_cycle[1] < longint'(TABLE_HOLD))
+        fail($sformatf("the table packet's eighth payload was taken %0d cycles after the frame's last active transfer, writes must wait %0d",
+                       mark_cycle[2] - mark_cycle[1], TABLE_HOLD));
+      else
+        $display("CHECK config: eighth table payload taken %0d cycles after the last active transfer",
+                 mark_cycle[2] - mark_cycle[1]);
+      expect_frames(6, 2, 2);
+    end else begin
+      gap_percent = 0;
+      if (phase_name == "settings_a") begin
+        load_tables(4);
+        load_coefficients(2);
+      end
+      if (phase_name == "settings_b") settle(32, 5);
+      if (phase_name == "last_word") begin
+        fabric_latency = 1;
+        settle(64, 4);
+      end
+    end
 
-    // WIDTH 0 while compensating
-    write_one(16'h0001, 32'h0000_0000, 4);
-    push_blanking(2);
-    push_frame(256, 3, 6, 40, 1'b0);
-    gap_percent = 0;
-    push_frame(3840, 3, 20, 60, 1'b0);
-    write_one(16'h0000, 32'h0000_0000, 4);
-    push_frame(3840, 3, 20, 60, 1'b0);
-    push_frame(16, 3, 2, 40, 1'b0);
-
-    // HEIGHT 0 in bypass
-    set_mode(32'd0, 16, 0, 4);
-    shape_frame(16, 2160);
-    start = scaler_write;
-    push_lines(2160, 0, 20, 1'b0);
-    data = scaler_data[(start + 4 * 2159) & (QUEUE - 1)];
-    data[119:96] = SIGNATURE;
-    data[95:88] = 8'd1;
-    scaler_data[(start + 4 * 2159) & (QUEUE - 1)] = data;
-    write_one(16'h0018, 32'h0000_0123, 0);
-    push_blanking(3);
-
-    wait_quiet("config");
-    if (mark_cycle[2] - mark_cycle[1] < longint'(TABLE_HOLD))
-      fail($sformatf("the table packet's eighth payload was taken %0d cycles after the frame's last active transfer, writes must wait %0d",
-                     mark_cycle[2] - mark_cycle[1], TABLE_HOLD));
-    else
-      $display("CHECK config: eighth table payload taken %0d cycles after the last active transfer",
-               mark_cycle[2] - mark_cycle[1]);
-    expect_frames(6, 2, 2);
+    if (phase_on("settings_a")) begin
+      $display("RUN config: phase settings in blanking A: W 32, H 3, HEIGHT 5 in blanking, the last frame under H 3 with a last line of 48 transfers; apply only after it ends and drains");
+      gap_percent = 0;
+      note_frames();
+      set_mode(32'd1, 32, 3, 4);
+      for (int frame = 0; frame < 3; frame++) push_frame(32, 3, 4, (frame == 0) ? 300 : 20, 1'b0);
+      wait_quiet("frames at W 32, H 3");
+      write_one(16'h0002, 32'd5, 4);
+      frames_begun(frames);
+      for (int frame = 0; frame < frames; frame++) begin
+        shape_frame(32, 3);
+        if (frame == frames - 1) line_length[2] = 48;
+        push_lines(3, 4, 20, 1'b0);
+      end
+      push(random_transfer(), 1'b0, 1'b0, 0, -1, 0);
+      push(random_transfer(), 1'b0, 1'b0, 0, -1, 0);
+      push(random_transfer(), 1'b0, 1'b1, 0, -1, 0);
+      load_coefficients(0);
+      for (int frame = 0; frame < 3; frame++) push_frame(32, 5, 4, 20, 1'b0);
+      wait_quiet("settings in blanking A");
+      expect_more_frames(6 + frames, 2, 0);
+    end
+
+    if (phase_on("settings_b")) begin
+      $display("RUN config: phase settings in blanking B: W 32, H 4, fabric at 1 cycle, WIDTH 64, last old frame cut at line 1; the next passes under W 32, H 4, then W 64 from zero");
+      fabric_latency = 1;
+      note_frames();
+      change_settings(32'd1, 32, 4);
+      for (int frame = 0; frame < 3; frame++) push_frame(32, 4, 4, 20, 1'b0);
+      wait_quiet("frames at W 32, H 4");
+      write_one(16'h0001, 32'd64, 4);
+      frames_begun(frames);
+      for (int frame = 0; frame < frames - 1; frame++) push_frame(32, 4, 4, 20, 1'b0);
+      shape_frame(32, 1);
+      push_lines(1, 4, 20, 1'b0);
+      for (int frame = 0; frame < 3; frame++) push_frame(64, 4, 4, 0, 1'b0);
+      wait_quiet("settings in blanking B");
+      expect_more_frames(old_frames + 5 + frames, 2, 1);
+    end
+
+    if (phase_on("last_word")) begin
+      $display("RUN config: phase last word after a cut: W 48, H 1, fabric at 1 cycle, HEIGHT 3, last old frame cut after its sof transfer; no assertion, H 3 from zero");
+      note_frames();
+      change_settings(32'd1, 48, 1);
+      for (int frame = 0; frame < 3; frame++) push_frame(48, 1, 3, 3, 1'b0);
+      wait_quiet("frames at W 48, H 1");
+      write_one(16'h0002, 32'd3, 4);
+      frames_begun(frames);
+      for (int frame = 0; frame < frames - 1; frame++) push_frame(48, 1, 3, 3, 1'b0);
+      shape_frame(48, 1);
+      line_length[0] = 1;
+      line_ends[0] = 1'b0;
+      push_lines(1, 3, 3, 1'b0);
+      for (int frame = 0; frame < 3; frame++) push_frame(48, 3, 3, 3, 1'b0);
+      wait_quiet("config");
+      expect_more_frames(old_frames + 5 + frames, 2, 1);
+    end
+    fabric_latency = FABRIC_LATENCY_BOUND;
     finish_run();
   endtask
 
   task automatic run_back_to_back();
     int first;
+    int frame_first;
     real rate;
+    real worst;
     $display("RUN back_to_back: W 3840 lines with no idle cycles between them, compensation on; values checked,");
     $display("RUN back_to_back: the rate is printed as FIGURE back_to_back_pixels_per_offered_cycle and not judged");
     watchdog = 80000;
+    if (whole_run()) begin
+      reset_engine(40);
+      configure(3840, 4);
+      first = next_tag;
+      push_frame(3840, 4, 0, 2100, 1'b1);
+      push_frame(3840, 4, 0, 100, 1'b1);
+      wait_quiet("back_to_back");
+      print_rates(first, next_tag, "back_to_back");
+      rate = measured_rate(first, next_tag);
+      $display("FIGURE back_to_back_pixels_per_offered_cycle %0.4f", rate);
+      expect_frames(2, 1, 0);
+    end else begin
+      skip_frames(2, 1, 0);
+    end
+
+    // sustained rate, the settings unchanged over all six frames
+    $display("RUN back_to_back: phase sustained rate: W 3840, H %0d, three frames with 0 and three with 20 idle cycles a line, fabric at %0d cycles; every line takes every transfer",
+             SUSTAINED_HEIGHT, FABRIC_LATENCY_BOUND);
+    watchdog = cycle + 150000;
+    fabric_latency = FABRIC_LATENCY_BOUND;
     reset_engine(40);
-    configure(3840, 4);
+    configure(3840, SUSTAINED_HEIGHT);
+    fill_answer_least = -1;
+    fill_answer_most = -1;
+    drain_answer_least = -1;
+    drain_answer_most = -1;
     first = next_tag;
-    push_frame(3840, 4, 0, 2100, 1'b1);
-    push_frame(3840, 4, 0, 100, 1'b1);
-    wait_quiet("back_to_back");
-    print_rates(first, next_tag, "back_to_back");
-    rate = measured_rate(first, next_tag);
-    $display("FIGURE back_to_back_pixels_per_offered_cycle %0.4f", rate);
-    expect_frames(2, 1, 0);
+    frame_first = frames_pushed;
+    for (int frame = 0; frame < 3; frame++) push_frame(3840, SUSTAINED_HEIGHT, 0, (frame == 0) ? 2100 : 0, 1'b1);
+    for (int frame = 0; frame < 3; frame++) push_frame(3840, SUSTAINED_HEIGHT, 20, 20, 1'b1);
+    wait_quiet("sustained rate");
+    print_rates(first, next_tag, "sustained");
+
+    // line 0 of the first frame waits for its fill
+    worst = 4.0;
+    for (int tag = first + 1; tag < next_tag; tag++) begin
+      rate = line_rate(tag);
+      if (rate < worst) worst = rate;
+      if (line_taken[tag % LINE_TAGS] != line_offered[tag % LINE_TAGS])
+        fail($sformatf("sustained rate: frame %0d line %0d took %0d transfers in %0d offered cycles, the first refused at cycle %0d",
+                       line_frame[tag % LINE_TAGS] - frame_first + 1, line_number[tag % LINE_TAGS],
+                       line_taken[tag % LINE_TAGS], line_offered[tag % LINE_TAGS], line_refused[tag % LINE_TAGS]));
+    end
+    $display("FIGURE pixels_per_offered_cycle %0.4f", worst);
+    if (fill_answer_least != FABRIC_LATENCY_BOUND || fill_answer_most != FABRIC_LATENCY_BOUND ||
+        drain_answer_least != FABRIC_LATENCY_BOUND || drain_answer_most != FABRIC_LATENCY_BOUND)
+      scenario_error($sformatf("the fabric answered fill credits after %0d to %0d cycles and drained words after %0d to %0d, not exactly %0d",
+                               fill_answer_least, fill_answer_most, drain_answer_least, drain_answer_most,
+                               FABRIC_LATENCY_BOUND));
+    expect_frames(8, 2, 0);
     finish_run();
   endtask
 
+  // line 0 full, then lines of 1 to 7 and of 5 to 13 transfers
+  task automatic short_lines_frame();
+    shape_frame(64, 17);
+    for (int l = 1; l < 17; l++) line_length[l] = (l < 8) ? l : l - 3;
+    push_lines(17, 4, 300, 1'b0);
+  endtask
+
   task automatic run_modes();
+    int frames;
+    int count;
+    int widths [4] = '{64, 96, 128, 64};
     $display("RUN modes: case modes, from random fabric memory: W 3840 to 1920 and back, H 6 to 4, leaving and re-entering");
     $display("RUN modes: compensation and CLEAR_STATE; every frame that must start from zero state is checked word by word");
     watchdog = 150000;
     reset_engine(40);
-    load_case("modes");
-    push_case(2100, int'(case_param[3]), 1'b0);
-    wait_quiet("modes");
+    if (whole_run()) begin
+      load_case("modes");
+      push_case(2100, int'(case_param[3]), 1'b0);
+      wait_quiet("modes");
+      wait_cycles(400);
+      close_case();
+    end else if (phase_name == "zero_b") begin
+      settle(64, 17);
+    end
+
+    if (phase_on("reentry")) begin
+      $display("RUN modes: phase re-entry after a cut: W 32, H 2, CONTROL 0 and the last compensated frame cut at line 1; after bypass and CONTROL 1, zero state");
+      note_frames();
+      reset_engine(RESET_CYCLES);
+      configure(32, 2);
+      for (int frame = 0; frame < 3; frame++) push_frame(32, 2, 4, (frame == 0) ? 300 : 20, 1'b0);
+      wait_quiet("frames at W 32, H 2");
+      write_one(16'h0000, 32'd0, 4);
+      frames_begun(frames);
+      for (int frame = 0; frame < frames - 1; frame++) push_frame(32, 2, 4, 20, 1'b0);
+      shape_frame(32, 1);
+      push_lines(1, 4, 20, 1'b0);
+      for (int frame = 0; frame < 3; frame++) push_frame(32, 2, 4, 0, 1'b0);
+      wait_quiet("bypass frames after the cut");
+      write_one(16'h0000, 32'd1, 4);
+      push_frame(32, 2, 4, 0, 1'b0);
+      push_frame(32, 2, 4, 20, 1'b0);
+      wait_quiet("frames after re-entry");
+      expect_more_frames(frames + 5, 2, 3);
+    end
+
+    if (phase_on("zero_a")) begin
+      $display("RUN modes: phase zero state A: W 64, H 17 from unwritten memory, lines of 1 to 13 transfers in the zero-state frame, then CLEAR_STATE; nothing unwritten drains");
+      note_frames();
+      reset_engine(RESET_CYCLES);
+      for (int i = 0; i < 64 / 4 * 17; i++) fabric_memory[i] = random_word();
+      configure(64, 17);
+      short_lines_frame();
+      push_frame(64, 17, 4, 20, 1'b0);
+      push_frame(64, 17, 4, 20, 1'b0);
+      wait_quiet("frames from unwritten memory");
+      change_settings(32'd3, 64, 17);
+      short_lines_frame();
+      push_frame(64, 17, 4, 20, 1'b0);
+      push_frame(64, 17, 4, 20, 1'b0);
+      wait_quiet("frames after CLEAR_STATE");
+      expect_more_frames(6 + old_frames, 2, 0);
+    end
+
+    if (phase_on("zero_b")) begin
+      $display("RUN modes: phase zero state B: fabric at 4 cycles, zero-state frame cut after its first transfer at W 64, 96, 128 and 64; the frame that resumes takes zero state");
+      fabric_latency = 4;
+      note_frames();
+      change_settings(32'd0, 64, 3);
+      push_frame(64, 3, 4, 20, 1'b0);
+      wait_quiet("leaving compensation");
+      expect_more_frames(old_frames, 0, 1);
+      for (int round = 0; round < 4; round++) begin
+        note_frames();
+        if (round > 0) begin
+          set_mode(32'd0, widths[round], 3, 4);
+          push_frame(widths[round], 3, 4, 20, 1'b0);
+          wait_quiet("bypass frame at the new width");
+        end
+        count = fill_sof_sent;
+        write_one(16'h0000, 32'd1, 4);
+        shape_frame(widths[round], 1);
+        line_length[0] = 1;
+        line_ends[0] = 1'b0;
+        push_lines(1, 4, 300, 1'b0);
+        push_frame(widths[round], 3, 4, 0, 1'b0);
+        wait_quiet("frame after the cut");
+        wait_fill_frame(count + 1, "zero-state frame cut after its first transfer");
+        for (int frame = 0; frame < 4; frame++) push_frame(widths[round], 3, 4, 20, 1'b0);
+        wait_quiet("frames after the cut");
+        change_settings(32'd0, widths[round], 3);
+        push_frame(widths[round], 3, 4, 20, 1'b0);
+        wait_quiet("leaving compensation");
+        expect_more_frames(5 + old_frames, 2, (round > 0) ? 3 : 2);
+      end
+    end
+    fabric_latency = FABRIC_LATENCY_BOUND;
     finish_run();
   endtask
 
@@ -1861,78 +2239,160 @@
     $display("RUN edges: which must still drain in full, and a line of 4,100 transfers");
     watchdog = 150000;
     reset_engine(40);
-    load_case("edges");
-    push_case(2100, int'(case_param[3]), 1'b0);
-    wait_quiet("case edges");
-    wait_cycles(400);
-    close_case();
-
-    reset_engine(RESET_CYCLES);
-    configure(512, 6);
-    push_frame(512, 6, 12, 2100, 1'b0);
-    wait_quiet("first frame at W 512");
-    wait_cycles(50);
-
-    // frame start after line 1
-    count = fill_sof_sent;
-    shape_frame(512, 2);
-    push_lines(2, 12, 100, 1'b0);
-    push_frame(512, 6, 12, 12, 1'b0);
-    wait_quiet("frame after an early frame start");
-    wait_fill_frame(count, "early frame start after line 1");
-    push_frame(512, 6, 12, 0, 1'b0);
-    wait_quiet("frame after the fill is back in step");
-    wait_cycles(50);
-
-    // frame start inside line 2
-    count = fill_sof_sent;
-    shape_frame(512, 3);
-    line_length[2] = 51;
-    line_ends[2] = 1'b0;
-    push_lines(3, 12, 100, 1'b0);
-    push_frame(512, 6, 12, 0, 1'b0);
-    wait_quiet("frame after a frame start inside a line");
-    wait_fill_frame(count, "early frame start inside line 2");
-
-    // fill word without fill_sof
-    fill_hold_frame = 1'b1;
-    fill_drop_sof = 1'b1;
-    push_frame(512, 6, 12, 0, 1'b0);
-    wait_quiet("frame before the fill word without fill_sof");
-    fill_budget = 1;
-    fill_hold_frame = 1'b0;
-    while (fill_budget != 0) @(negedge clk);
-    fill_drop_sof = 1'b0;
-    wait_cycles(STEP_MARGIN + 20);
-    count = fill_sof_sent;
-    first = scaler_write;
-    push_frame(512, 6, 12, 0, 1'b0);
-    while (scaler_read <= first) @(negedge clk);
-    fill_budget = -1;
-    wait_quiet("frame after the fill word without fill_sof");
-    wait_fill_frame(count, "fill word without fill_sof");
-    push_frame(512, 6, 12, 0, 1'b0);
-    wait_quiet("frame after the fill is back in step");
-    wait_cycles(50);
-
-    // frame start right behind two short lines
-    count = fill_sof_sent;
-    shape_frame(512, 3);
-    line_length[1] = 5;
-    line_length[2] = 5;
-    line_idle[1] = 40;
-    line_idle[2] = 0;
-    push_lines(3, 12, 100, 1'b0);
-    push_frame(512, 6, 0, 0, 1'b0);
-    wait_quiet("frame after two short lines");
-    wait_fill_frame(count, "early frame start after two short lines");
-
-    // line of 4,100 transfers
-    shape_frame(512, 6);
-    line_length[3] = 4100;
-    push_lines(6, 12, 0, 1'b0);
-    wait_quiet("edges");
-    expect_frames(13, 2, 4);
+    if (whole_run()) begin
+      load_case("edges");
+      push_case(2100, int'(case_param[3]), 1'b0);
+      wait_quiet("case edges");
+      wait_cycles(400);
+      close_case();
+
+      reset_engine(RESET_CYCLES);
+      configure(512, 6);
+      push_frame(512, 6, 12, 2100, 1'b0);
+      wait_quiet("first frame at W 512");
+      wait_cycles(50);
+
+      // frame start after line 1
+      count = fill_sof_sent;
+      shape_frame(512, 2);
+      push_lines(2, 12, 100, 1'b0);
+      push_frame(512, 6, 12, 12, 1'b0);
+      wait_quiet("frame after an early frame start");
+      wait_fill_frame(count, "early frame start after line 1");
+      push_frame(512, 6, 12, 0, 1'b0);
+      wait_quiet("frame after the fill is back in step");
+      wait_cycles(50);
+
+      // frame start inside line 2
+      count = fill_sof_sent;
+      shape_frame(512, 3);
+      line_length[2] = 51;
+      line_ends[2] = 1'b0;
+      push_lines(3, 12, 100, 1'b0);
+      push_frame(512, 6, 12, 0, 1'b0);
+      wait_quiet("frame after a frame start inside a line");
+      wait_fill_frame(count, "early frame start inside line 2");
+
+      // fill word without fill_sof
+      fill_hold_frame = 1'b1;
+      fill_drop_sof = 1'b1;
+      push_frame(512, 6, 12, 0, 1'b0);
+      wait_quiet("frame before the fill word without fill_sof");
+      fill_budget = 1;
+      fill_hold_frame = 1'b0;
+      while (fill_budget != 0) @(negedge clk);
+      fill_drop_sof = 1'b0;
+      wait_cycles(STEP_MARGIN + 20);
+      count = fill_sof_sent;
+      first = scaler_write;
+      push_frame(512, 6, 12, 0, 1'b0);
+      while (scaler_read <= first) @(negedge clk);
+      fill_budget = -1;
+      wait_quiet("frame after the fill word without fill_sof");
+      wait_fill_frame(count, "fill word without fill_sof");
+      push_frame(512, 6, 12, 0, 1'b0);
+      wait_quiet("frame after the fill is back in step");
+      wait_cycles(50);
+
+      // frame start right behind two short lines
+      count = fill_sof_sent;
+      shape_frame(512, 3);
+      line_length[1] = 5;
+      line_length[2] = 5;
+      line_idle[1] = 40;
+      line_idle[2] = 0;
+      push_lines(3, 12, 100, 1'b0);
+      push_frame(512, 6, 0, 0, 1'b0);
+      wait_quiet("frame after two short lines");
+      wait_fill_frame(count, "early frame start after two short lines");
+
+      // line of 4,100 transfers
+      shape_frame(512, 6);
+      line_length[3] = 4100;
+      push_lines(6, 12, 0, 1'b0);
+      wait_quiet("edges");
+      expect_frames(13, 2, 4);
+    end else if (phase_name == "credit_hold") begin
+      skip_frames(13, 2, 4);
+    end else if (phase_name == "write_queues") begin
+      skip_frames(18, 3, 4);
+    end else if (phase_name == "write_queues_random") begin
+      reset_engine(RESET_CYCLES);
+      configure(256, 4);
+      push_frame(256, 4, 0, 300, 1'b0);
+      push_frame(256, 4, 0, 20, 1'b0);
+      wait_quiet("frames before the random short lines");
+      skip_frames(43, 8, 4);
+    end
+
+    if (phase_on("credit_hold")) begin
+      $display("RUN edges: phase credit hold: W 64, H 8, 16 fill credits held, five words without fill_sof before word 0; no fill credit until all 16 are answered");
+      reset_engine(RESET_CYCLES);
+      configure(64, 8);
+      push_frame(64, 8, 4, 300, 1'b0);
+      push_frame(64, 8, 4, 20, 1'b0);
+      wait_quiet("frames before the credit hold");
+      // the fabric holds at the next frame's word 0 and the scaler at line 7, transfer 8, until released
+      fill_hold_frame = 1'b1;
+      first = scaler_write + 7 * 16 + 8;
+      push_frame(64, 8, 4, 20, 1'b0);
+      scaler_gap[first & (QUEUE - 1)] = 1 << 30;
+      count = 0;
+      while (!(scaler_read == first && fill_held == FILL_FIFO_WORDS && taken_read == taken_write) && count < 5000) begin
+        @(negedge clk);
+        count++;
+      end
+      wait_cycles(50);
+      if (scaler_read != first || fill_held != FILL_FIFO_WORDS)
+        scenario_error($sformatf("the scaler stopped at transfer %0d of %0d with %0d fill credits held, planned 16",
+                                 scaler_read, first, fill_held));
+      fill_out_of_step();
+      hold_armed = 1'b1;
+      fill_insert = 5;
+      fill_hold_frame = 1'b0;
+      wait_cycles(STEP_MARGIN + 200);
+      if (hold_armed || hold_active) scenario_error("the fabric has not answered the credits held at the stop");
+      scaler_gap[first & (QUEUE - 1)] = 0;
+      push_frame(64, 8, 4, 20, 1'b0);
+      push_frame(64, 8, 4, 20, 1'b0);
+      wait_quiet("frames after the credit hold");
+      expect_frames(18, 3, 4);
+    end
+
+    if (phase_on("write_queues")) begin
+      $display("RUN edges: phase write queues: W 256, H 4 at the fabric's bound, lines of 64, 5, 2, 1, of 64, 1, 1, 1, of 64, 14, 13, 2, of 64, 21, 1, 1 and of 64, 54, 34, 1 transfers; no overflow, every write-back drained");
+      for (int pattern = 0; pattern < 5; pattern++) begin
+        reset_engine(RESET_CYCLES);
+        configure(256, 4);
+        push_frame(256, 4, 0, 300, 1'b0);
+        push_frame(256, 4, 0, 20, 1'b0);
+        wait_quiet("frames before the short lines");
+        shape_frame(256, 4);
+        // the third and fourth also overflow with the shorter drain loop when group closes are not spaced, and
+        // the fifth keeps two words in lane 3's write queue
+        line_length[1] = (pattern == 0) ? 5 : (pattern == 2) ? 14 : (pattern == 3) ? 21 : (pattern == 4) ? 54 : 1;
+        line_length[2] = (pattern == 0) ? 2 : (pattern == 2) ? 13 : (pattern == 4) ? 34 : 1;
+        line_length[3] = (pattern == 2) ? 2 : 1;
+        push_lines(4, 0, 20, 1'b0);
+        push_frame(256, 4, 0, 0, 1'b0);
+        push_frame(256, 4, 0, 0, 1'b0);
+        wait_quiet("frames after the short lines");
+      end
+      expect_frames(43, 8, 4);
+    end
+
+    if (phase_on("write_queues_random")) begin
+      $display("RUN edges: phase write queues, random: lines ending early at random at W 256 (H 4, then H 6 after a change of height) and W 1024, H 3 at the fabric's bound");
+      short_line_frames(256, 4, 5);
+      change_settings(32'd1, 256, 6);
+      count = old_frames;
+      short_line_frames(256, 6, 4);
+      wait_quiet("frames at W 256, H 6");
+      change_settings(32'd1, 1024, 3);
+      short_line_frames(1024, 3, 3);
+      wait_quiet("random early line ends");
+      expect_frames(67 + count + old_frames, 10, 4);
+    end
     finish_run();
   endtask
 
@@ -2347,6 +2807,13 @@
   endtask
 
   task automatic run_test();
+    if (phase_given && phase_run(phase_name) != test_name) begin
+      if (phase_run(phase_name) == "") fail({"unknown phase '", phase_name, "'"});
+      else fail({"phase ", phase_name, " belongs to run ", phase_run(phase_name), ", not to ", test_name});
+      finish_run();
+      return;
+    end
+    if (phase_given) $display("RUN %s: phase %s alone, the run's other phases skipped", test_name, phase_name);
     case (test_name)
       "workload": run_workload();
       "stalls": run_stalls();
@@ -2399,7 +2866,8 @@
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("case=%s", case_name)) case_name = "";
-    if (!$value$plusargs("case_dir=%s", case_folder)) case_folder = "build/eco2/src/tests/cases";
+    if (!$value$plusargs("case_dir=%s", case_folder)) case_folder = "build/low_power_eco3/src/tests/cases";
+    phase_given = $value$plusargs("phase=%s", phase_name);
     seed = 1;
     for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
     void'($value$plusargs("seed=%d", seed));

--- a/rtl/top/isc_config_decoder.sv
+++ b/rtl/top/isc_config_decoder.sv
@@ -13,6 +13,7 @@
   output logic         blank_pass,
   input  logic         frame_head,
   input  logic         active_taken,
+  input  logic         vertical_blank,
   output logic         table_wait,
 
   input  logic         buffer_quiet,
@@ -27,6 +28,7 @@
   output logic [11:0]  height,
   output logic         settings_pending,
   output logic         settings_apply,
+  output logic         settings_landing,
   output logic         zero_request
 );
 
@@ -152,7 +154,10 @@
 
   assign written_groups = ((value[11:4] == '0) || (value[11:4] > MAX_GROUPS)) ? MAX_GROUPS : value[11:4];
   assign written_height = ((value[11:0] == '0) || (value[11:0] > MAX_LINES)) ? MAX_LINES : value[11:0];
-  assign apply = settings_pending && !in_packet && quiet_in && (settle == '0);
+
+  // the streams can be quiet before the frame under the old settings has
+  // ended, so the apply also waits for the end of that frame
+  assign apply = settings_pending && !in_packet && quiet_in && vertical_blank && (settle == '0);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -167,12 +172,17 @@
       height_q <= MAX_LINES;
       settle <= '0;
       settings_apply <= 1'b0;
+      settings_landing <= 1'b0;
       zero_request <= 1'b0;
     end else begin
       quiet_in <= buffer_quiet && fabric_quiet;
       settings_apply <= apply;
       zero_request <= 1'b0;
 
+      // high for the three cycles that an apply takes to clear the fill's
+      // discard as the pixel input sees it
+      settings_landing <= apply || (settle > 3'(SETTLE_CYCLES - 2));
+
       if (settle != '0) begin
         settle <= settle - 3'd1;
       end
--- a/rtl/top/isc_fabric_port.sv
+++ b/rtl/top/isc_fabric_port.sv
@@ -20,6 +20,8 @@
   input  logic [11:0]   height,
   input  logic          settings_pending,
   input  logic          settings_apply,
+  input  logic          zero_request,
+  input  logic          zero_pending,
 
   output logic          fill_head_valid,
   output logic          fill_head_sof,
@@ -56,6 +58,8 @@
   logic        apply_in;
   logic        break_in;
   logic        flush_done_in;
+  logic        zero_request_in;
+  logic        zero_pending_in;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -64,24 +68,31 @@
       apply_in <= 1'b0;
       break_in <= 1'b0;
       flush_done_in <= 1'b0;
+      zero_request_in <= 1'b0;
+      zero_pending_in <= 1'b0;
     end else begin
       compensate_in <= compensate;
       pending_in <= settings_pending;
       apply_in <= settings_apply;
       break_in <= break_valid;
       flush_done_in <= flush_done;
+      zero_request_in <= zero_request;
+      zero_pending_in <= zero_pending;
     end
   end
 
-  // the frame's last line and the word before the last of a line
+  // the frame's last line and the word before the last of a line, taken at
+  // the apply that clears the pop position, so that the two always agree
   logic [11:0] height_last;
   logic [9:0]  words_last;
   logic [9:0]  words_last2;
 
   always_ff @(posedge clk) begin
-    height_last <= height - 12'd1;
-    words_last <= words_per_line - 10'd1;
-    words_last2 <= words_per_line - 10'd2;
+    if (!reset_n || apply_in) begin
+      height_last <= height - 12'd1;
+      words_last <= words_per_line - 10'd1;
+      words_last2 <= words_per_line - 10'd2;
+    end
   end
 
   // fill input register
@@ -123,6 +134,7 @@
   logic [127:0]              head_data;
   logic                      head_present;
   logic                      head_sof;
+  logic                      head_kept;
 
   assign read_after = {read_at[DEPTH-2:0], read_at[DEPTH-1]};
 
@@ -181,7 +193,7 @@
   always_comb begin
     head_data = '0;
     for (int i = 0; i < DEPTH; i++) begin
-      head_data = head_data | ({128{read_at[i]}} & entry_data[i]);
+      head_data = head_data | ({128{read_at[i] && head_kept}} & entry_data[i]);
     end
   end
 
@@ -298,6 +310,7 @@
         pop_word <= '0;
         pop_at_last <= 1'b0;
         realign <= 1'b0;
+        discard <= 1'b0;
       end
     end
   end
@@ -308,6 +321,31 @@
 
   assign fill_discard = discard;
 
+  // zero-state frames: every word of the frame goes to the buffer as zero, so
+  // that no older state reaches a pixel or the drain. The zero state is armed
+  // at an apply, and again after a resynchronisation while the pixel input
+  // still owes a zero-state frame, and is taken by the next word 0.
+  logic zero_armed;
+  logic zero_frame;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      zero_armed <= 1'b0;
+      zero_frame <= 1'b0;
+    end else begin
+      if (fill_grant && head_sof) begin
+        zero_frame <= zero_armed;
+      end
+      if (apply_in || flush_done_in) begin
+        zero_armed <= zero_request_in || zero_pending_in;
+      end else if (fill_grant && head_sof) begin
+        zero_armed <= 1'b0;
+      end
+    end
+  end
+
+  assign head_kept = !(head_sof ? zero_armed : zero_frame);
+
   // word handed to the bank; it takes the head in every cycle, and the bank
   // reads it only in the cycle after a grant
   logic fill_word_clk;
@@ -329,10 +367,11 @@
   logic                  at_boundary;
   logic                  running;
   logic                  grant;
+  logic                  step_hold;
 
   assign at_boundary = (credit_line == '0) && (credit_word == '0);
   // no grant while new settings land, since the count restarts then
-  assign running = compensate_in && !apply_in && !realign && !(pending_in && at_boundary);
+  assign running = compensate_in && !apply_in && !realign && !step_hold && !mismatch && !(pending_in && at_boundary);
   assign grant = running && ((COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(owed) < (COUNT_BITS + 1)'(DEPTH));
 
   always_ff @(posedge clk) begin
@@ -345,6 +384,16 @@
     end
   end
 
+  // a word out of step stops the credits until the fabric has answered all
+  // of them, so that both sides count from the same word again
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      step_hold <= 1'b0;
+    end else begin
+      step_hold <= (step_hold || mismatch) && (owed != COUNT_BITS'(fill_in_valid));
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       credit_line <= '0;
@@ -368,27 +417,33 @@
   // drain credits and output register
   logic                  drain_credit_in;
   logic [DRAIN_BITS-1:0] drain_credits;
+  logic                  credits_held;
   logic                  drain_clk;
 
   always_ff @(posedge clk) begin
     if (!port_rst_n) begin
       drain_credit_in <= 1'b0;
       drain_credits <= '0;
-      drain_credit_ready <= 1'b0;
+      credits_held <= 1'b0;
       drain_valid <= 1'b0;
     end else begin
       drain_credit_in <= drain_credit;
       drain_valid <= drain_out_valid;
       if (drain_credit_in && !drain_grant) begin
         drain_credits <= drain_credits + DRAIN_BITS'(1);
-        drain_credit_ready <= 1'b1;
+        credits_held <= 1'b1;
       end else if (!drain_credit_in && drain_grant) begin
         drain_credits <= drain_credits - DRAIN_BITS'(1);
-        drain_credit_ready <= drain_credits != DRAIN_BITS'(1);
+        credits_held <= drain_credits != DRAIN_BITS'(1);
       end
     end
   end
 
+  // a credit may be spent in the cycle after it is sampled. Counted a cycle
+  // later, the 16 credits would just cover the 16-cycle loop and leave none
+  // to catch up a stall.
+  assign drain_credit_ready = credits_held || drain_credit_in;
+
   isc_clock_gate u_drain_gate (
     .clk         (clk),
     .enable      (drain_out_valid),
@@ -437,6 +492,6 @@
     drain_credits <= DRAIN_BITS'(DRAIN_CREDITS_MAX));
 
   drain_without_credit : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1)
-    !(drain_grant && (drain_credits == '0)));
+    !(drain_grant && (drain_credits == '0) && !drain_credit_in));
 
 endmodule
--- a/rtl/top/isc_pixel_input.sv
+++ b/rtl/top/isc_pixel_input.sv
@@ -20,6 +20,7 @@
   input  logic               blank_pass,
   output logic               frame_head,
   output logic               active_taken,
+  output logic               vertical_blank,
   input  logic               table_wait,
   input  logic               cfg_valid,
   input  logic [8:0]         cfg_addr,
@@ -28,7 +29,9 @@
   input  logic [9:0]         words_per_line,
   input  logic [11:0]        height,
   input  logic               settings_pending,
+  input  logic               settings_landing,
   input  logic               zero_request,
+  output logic               zero_pending,
 
   input  logic [1:0]         fill_line,
   input  logic [9:0]         fill_word,
@@ -209,6 +212,7 @@
   logic               flush_wait;
   logic [CREDIT_BITS-1:0] out_credits;
   logic               issue_valid;
+  logic [2:0]         recent_closes;
 
   // head decisions
   logic               head_valid;
@@ -239,7 +243,7 @@
   assign head_valid = slot_valid[0];
   assign is_blank = !head_sof && in_blank;
   assign is_active = head_sof || !in_blank;
-  assign resync = flush_wait || flushing_in || discard_in;
+  assign resync = flush_wait || flushing_in || (discard_in && !settings_landing);
   assign error_break = fill_error_in && !flush_wait;
 
   assign frame_break = head_sof && !in_blank && frame_comp;
@@ -261,11 +265,15 @@
   // the credit count trails the issue register by a cycle
   assign credit_ok = issue_valid ? (out_credits > CREDIT_BITS'(1)) : (out_credits != '0);
 
+  // a group close waits until the previous one is four cycles old, which
+  // holds back only groups closed by an early end of line. Their write-backs
+  // would otherwise arrive back to back and overflow a lane's two-word write
+  // queue while the fill or another lane holds its bank.
   always_comb begin
     issue = 1'b0;
     if (head_valid && !error_break && credit_ok) begin
       if (is_active) begin
-        issue = !frame_wait && (!group_start || fill_ready);
+        issue = !frame_wait && (!group_start || fill_ready) && !(group_close && (recent_closes != '0));
       end else begin
         issue = blank_pass;
       end
@@ -309,8 +317,12 @@
         out_credits <= out_credits + CREDIT_BITS'(1);
       end
 
+      // the zero state is owed until a zero-state frame has ended all its
+      // lines compensated
       if (zero_request) begin
         zero_next <= 1'b1;
+      end else if (frame_end && line_comp && (head_sof ? zero_next : frame_zero)) begin
+        zero_next <= 1'b0;
       end
 
       if (frame_start_in && !flush_wait) begin
@@ -321,7 +333,6 @@
         frame_comp <= new_comp;
         in_blank <= 1'b0;
         if (new_comp) begin
-          zero_next <= zero_request;
           frames_ahead <= frames_ahead - 3'd1 + 3'(frame_start_in);
         end
       end
@@ -385,9 +396,11 @@
       line_valid <= 1'b0;
       break_valid <= 1'b0;
       active_taken <= 1'b0;
+      recent_closes <= '0;
     end else begin
       start_valid <= issue && group_start;
       close_valid <= issue && group_close;
+      recent_closes <= {recent_closes[1:0], issue && group_close};
       line_valid <= line_end && line_comp;
       break_valid <= break_taken;
       active_taken <= issue && is_active;
@@ -402,6 +415,9 @@
   end
 
   assign group_open = open_q;
+  // a frame start that breaks no compensated frame ends the frame before it
+  assign vertical_blank = in_blank || (head_valid && head_sof && !frame_comp);
+  assign zero_pending = zero_next;
 
   // issue register
   logic [119:0]  issue_data;
--- a/rtl/top/isc_top.sv
+++ b/rtl/top/isc_top.sv
@@ -203,6 +203,7 @@
   logic         blank_pass;
   logic         frame_head;
   logic         active_taken;
+  logic         vertical_blank;
   logic         table_wait;
   logic         cfg_valid;
   logic [8:0]   cfg_addr;
@@ -212,7 +213,9 @@
   logic [11:0]  height;
   logic         settings_pending;
   logic         settings_apply;
+  logic         settings_landing;
   logic         zero_request;
+  logic         zero_pending;
   logic         buffer_quiet;
   logic         fabric_quiet;
 
@@ -280,6 +283,7 @@
     .blank_pass       (blank_pass),
     .frame_head       (frame_head),
     .active_taken     (active_taken),
+    .vertical_blank   (vertical_blank),
     .table_wait       (table_wait),
     .cfg_valid        (cfg_valid),
     .cfg_addr         (cfg_addr),
@@ -288,7 +292,9 @@
     .words_per_line   (words_per_line),
     .height           (height),
     .settings_pending (settings_pending),
+    .settings_landing (settings_landing),
     .zero_request     (zero_request),
+    .zero_pending     (zero_pending),
     .fill_line        (fill_line),
     .fill_word        (fill_word),
     .fill_frame_start (fill_frame_start),
@@ -332,6 +338,7 @@
     .blank_pass       (blank_pass),
     .frame_head       (frame_head),
     .active_taken     (active_taken),
+    .vertical_blank   (vertical_blank),
     .table_wait       (table_wait),
     .buffer_quiet     (buffer_quiet),
     .fabric_quiet     (fabric_quiet),
@@ -343,6 +350,7 @@
     .height           (height),
     .settings_pending (settings_pending),
     .settings_apply   (settings_apply),
+    .settings_landing (settings_landing),
     .zero_request     (zero_request)
   );
 
@@ -441,6 +449,8 @@
     .height             (height),
     .settings_pending   (settings_pending),
     .settings_apply     (settings_apply),
+    .zero_request       (zero_request),
+    .zero_pending       (zero_pending),
     .fill_head_valid    (fill_head_valid),
     .fill_head_sof      (fill_head_sof),
     .fill_grant         (fill_grant),

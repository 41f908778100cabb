module isc_pixel_input
  import isc_pkg::*;
(
  input  logic               clk,
  input  logic               port_rst_n,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               pix_in_valid,
  input  logic [119:0]       pix_in_data,
  input  logic               pix_in_sof,
  input  logic               pix_in_eol,
  output logic               pix_in_ready,

  output logic               blank_valid,
  output logic               blank_header,
  output logic [23:0]        blank_fields,
  output logic [27:0]        blank_value,
  input  logic               blank_take,
  input  logic               blank_pass,
  output logic               frame_head,
  output logic               active_taken,
  input  logic               table_wait,
  input  logic               cfg_valid,
  input  logic [8:0]         cfg_addr,
  input  logic [27:0]        cfg_data,
  input  logic               compensate,
  input  logic [9:0]         words_per_line,
  input  logic [11:0]        height,
  input  logic               settings_pending,
  input  logic               zero_request,

  input  logic [1:0]         fill_line,
  input  logic [9:0]         fill_word,
  input  logic               fill_frame_start,
  input  logic               flushing,
  input  logic               flush_done,
  input  logic [1:0]         base_line,
  output logic               start_valid,
  output logic [2:0]         start_group,
  output logic               close_valid,
  output logic               line_valid,
  output logic [1:0]         line_number,
  output logic [7:0]         line_groups,
  output logic               break_valid,
  output logic [1:0]         break_line,
  output logic               group_open,

  input  logic               fill_error,
  input  logic               fill_discard,

  input  logic               out_pop,

  output logic [3:0]         lane_pix_valid,
  output logic [3:0][29:0]   lane_pix_data,
  output logic [3:0]         lane_pix_sof,
  output logic [3:0]         lane_pix_eol,
  output logic [3:0]         lane_pix_sol,
  output logic [3:0]         lane_pix_comp,
  output logic [3:0]         lane_pix_zero,
  output logic [3:0]         lane_pix_slot,
  output logic [3:0]         lane_cfg_valid,
  output logic [3:0][8:0]    lane_cfg_addr,
  output logic [3:0][27:0]   lane_cfg_data
);

  // cycles from the release of the local reset until ready may rise
  localparam int WARM_CYCLES = 5;
  localparam int CREDIT_BITS = $clog2(OUTPUT_FIFO_WORDS + 1);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  logic [2:0] warm_count;
  logic       warm;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      warm_count <= '0;
    end else if (!warm) begin
      warm_count <= warm_count + 3'd1;
    end
  end

  assign warm = warm_count == 3'(WARM_CYCLES);

  // status from the far side of the die
  logic [1:0] fill_line_in;
  logic [9:0] fill_word_in;
  logic       frame_start_in;
  logic       flushing_in;
  logic       flush_done_in;
  logic [1:0] base_line_in;
  logic [9:0] words_last;
  logic       fill_error_in;
  logic       discard_in;
  logic       pop_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_start_in <= 1'b0;
      flushing_in <= 1'b0;
      flush_done_in <= 1'b0;
      fill_error_in <= 1'b0;
      discard_in <= 1'b0;
      pop_in <= 1'b0;
    end else begin
      frame_start_in <= fill_frame_start;
      flushing_in <= flushing;
      flush_done_in <= flush_done;
      fill_error_in <= fill_error;
      discard_in <= fill_discard;
      pop_in <= out_pop;
    end
  end

  always_ff @(posedge clk) begin
    fill_line_in <= fill_line;
    fill_word_in <= fill_word;
    base_line_in <= base_line;
    words_last <= words_per_line - 10'd1;
  end

  // input register and skid slot
  logic [1:0]         slot_valid;
  logic [119:0]       head_data;
  logic               head_sof;
  logic               head_eol;
  logic               head_header;
  logic [119:0]       skid_data;
  logic               skid_sof;
  logic               skid_eol;
  logic               skid_header;
  logic               accept;
  logic               pop;
  logic               load_head_input;
  logic               load_head_skid;
  logic               load_skid_input;
  logic [1:0]         slot_valid_next;
  logic               skid_clk;
  logic               input_header;

  assign accept = pix_in_valid && pix_in_ready;
  assign input_header = pix_in_data[119:96] == PACKET_SIGNATURE;
  assign load_head_skid = pop && slot_valid[1];
  assign load_head_input = accept && (!slot_valid[0] || (pop && !slot_valid[1]));
  assign load_skid_input = accept && !load_head_input;
  assign slot_valid_next[0] = (slot_valid[0] && !pop) || load_head_input || load_head_skid;
  assign slot_valid_next[1] = (slot_valid[1] && !pop) || load_skid_input;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      slot_valid <= '0;
      pix_in_ready <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      pix_in_ready <= warm && !table_wait && !(&slot_valid_next);
    end
  end

  // the head is not clock gated, because its load follows the issue decision,
  // which comes too late for a gate's enable
  always_ff @(posedge clk) begin
    if (load_head_skid) begin
      head_data <= skid_data;
      head_sof <= skid_sof;
      head_eol <= skid_eol;
      head_header <= skid_header;
    end else if (load_head_input) begin
      head_data <= pix_in_data;
      head_sof <= pix_in_sof;
      head_eol <= pix_in_eol;
      head_header <= input_header;
    end
  end

  // the skid slot may load a transfer that goes to the head instead; its
  // valid bit decides
  isc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept && slot_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pix_in_data;
    skid_sof <= pix_in_sof;
    skid_eol <= pix_in_eol;
    skid_header <= input_header;
  end

  // frame and line state
  logic               in_blank;
  logic [11:0]        lines_done;
  logic [11:0]        xfer;
  logic [11:0]        xfer_ahead;
  logic               xfer_in_width;
  logic [7:0]         groups_started;
  logic               frame_comp;
  logic               frame_zero;
  logic               zero_next;
  logic               open_q;
  logic [1:0]         stream_line;
  logic [2:0]         frames_ahead;
  logic               flush_wait;
  logic [CREDIT_BITS-1:0] out_credits;
  logic               issue_valid;

  // head decisions
  logic               head_valid;
  logic               is_blank;
  logic               is_active;
  logic               resync;
  logic               frame_break;
  logic               frame_ready;
  logic               frame_wait;
  logic               new_comp;
  logic               error_break;
  logic               break_taken;
  logic [11:0]        position;
  logic               line_comp;
  logic               comp;
  logic               group_start;
  logic               group_close;
  logic [1:0]         fill_lead;
  logic               fill_ready;
  logic               credit_ok;
  logic               issue;
  logic               consume;
  logic               zero;
  logic [7:0]         groups_now;
  logic               line_end;
  logic               frame_end;

  assign head_valid = slot_valid[0];
  assign is_blank = !head_sof && in_blank;
  assign is_active = head_sof || !in_blank;
  assign resync = flush_wait || flushing_in || discard_in;
  assign error_break = fill_error_in && !flush_wait;

  assign frame_break = head_sof && !in_blank && frame_comp;
  assign frame_ready = (frames_ahead != '0) && !resync;
  assign frame_wait = head_sof && !frame_break && !frame_ready && (settings_pending || (compensate && !resync));
  assign new_comp = !frame_break && frame_ready;

  assign position = head_sof ? 12'd0 : xfer;
  assign line_comp = head_sof ? new_comp : frame_comp;
  assign comp = is_active && ((line_comp && (head_sof || xfer_in_width)) || (!head_sof && open_q));
  assign group_start = comp && (position[1:0] == 2'd0);
  assign group_close = comp && ((position[1:0] == 2'd3) || head_eol);
  assign zero = comp && (head_sof ? zero_next : frame_zero);

  // the group's four words must be in the buffer before its read is issued
  assign fill_lead = fill_line_in - stream_line;
  assign fill_ready = (fill_lead == 2'd1) || (fill_lead == 2'd2) || ((fill_lead == 2'd0) && ({2'b00, fill_word_in} >= (head_sof ? 12'd4 : xfer_ahead)));

  // the credit count trails the issue register by a cycle
  assign credit_ok = issue_valid ? (out_credits > CREDIT_BITS'(1)) : (out_credits != '0);

  always_comb begin
    issue = 1'b0;
    if (head_valid && !error_break && credit_ok) begin
      if (is_active) begin
        issue = !frame_wait && (!group_start || fill_ready);
      end else begin
        issue = blank_pass;
      end
    end
  end

  // the head keeps its flags after it issues, so a frame start breaks the
  // frame only in the cycle in which it is taken
  assign break_taken = (issue && frame_break) || error_break;

  assign consume = head_valid && !error_break && is_blank && blank_take;
  assign pop = issue || consume;

  assign groups_now = ((position == '0) ? 8'd0 : groups_started) + 8'(group_start);
  assign line_end = issue && is_active && head_eol;
  assign frame_end = line_end && ((head_sof ? 12'd1 : lines_done + 12'd1) == height);

  assign blank_valid = head_valid && is_blank && !error_break;
  assign frame_head = head_valid && head_sof;
  assign blank_header = head_header;
  assign blank_fields = head_data[95:72];
  assign blank_value = head_data[27:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_blank <= 1'b1;
      xfer <= '0;
      xfer_ahead <= 12'd4;
      xfer_in_width <= 1'b1;
      frame_comp <= 1'b0;
      zero_next <= 1'b0;
      open_q <= 1'b0;
      stream_line <= '0;
      frames_ahead <= '0;
      flush_wait <= 1'b0;
      out_credits <= CREDIT_BITS'(OUTPUT_FIFO_WORDS);
    end else begin
      if (issue_valid && !pop_in) begin
        out_credits <= out_credits - CREDIT_BITS'(1);
      end else if (!issue_valid && pop_in) begin
        out_credits <= out_credits + CREDIT_BITS'(1);
      end

      if (zero_request) begin
        zero_next <= 1'b1;
      end

      if (frame_start_in && !flush_wait) begin
        frames_ahead <= frames_ahead + 3'd1;
      end

      if (issue && head_sof) begin
        frame_comp <= new_comp;
        in_blank <= 1'b0;
        if (new_comp) begin
          zero_next <= zero_request;
          frames_ahead <= frames_ahead - 3'd1 + 3'(frame_start_in);
        end
      end

      if (issue && is_active) begin
        open_q <= group_start ? !group_close : (open_q && !head_sof && !group_close);
        if (head_eol) begin
          xfer <= '0;
          xfer_ahead <= 12'd4;
          xfer_in_width <= 1'b1;
          if (frame_end) begin
            in_blank <= 1'b1;
          end
          if (line_comp) begin
            stream_line <= stream_line + 2'd1;
          end
        end else if (head_sof) begin
          xfer <= 12'd1;
          xfer_ahead <= 12'd5;
          xfer_in_width <= 1'b1;
        end else if (xfer != 12'hfff) begin
          xfer <= xfer + 12'd1;
          xfer_ahead <= xfer_ahead + 12'd1;
          xfer_in_width <= xfer < {2'b00, words_last};
        end
      end

      if (break_taken) begin
        frame_comp <= 1'b0;
        frames_ahead <= '0;
        flush_wait <= 1'b1;
      end

      if (flush_done_in) begin
        flush_wait <= 1'b0;
        stream_line <= base_line_in;
      end
    end
  end

  // counts that matter only inside a frame
  always_ff @(posedge clk) begin
    if (issue && head_sof && new_comp) begin
      frame_zero <= zero_next;
    end
    if (issue && is_active) begin
      groups_started <= groups_now;
      if (head_sof) begin
        lines_done <= 12'(head_eol);
      end else if (head_eol) begin
        lines_done <= lines_done + 12'd1;
      end
    end
  end

  // events for the state buffer and the decoder
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_valid <= 1'b0;
      close_valid <= 1'b0;
      line_valid <= 1'b0;
      break_valid <= 1'b0;
      active_taken <= 1'b0;
    end else begin
      start_valid <= issue && group_start;
      close_valid <= issue && group_close;
      line_valid <= line_end && line_comp;
      break_valid <= break_taken;
      active_taken <= issue && is_active;
    end
  end

  always_ff @(posedge clk) begin
    start_group <= position[4:2];
    line_number <= stream_line;
    line_groups <= groups_now;
    break_line <= stream_line;
  end

  assign group_open = open_q;

  // issue register
  logic [119:0]  issue_data;
  logic          issue_sof;
  logic          issue_eol;
  logic          issue_sol;
  logic          issue_comp;
  logic          issue_zero;
  logic          issue_slot;
  logic          issue_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_sof <= head_sof;
    issue_eol <= head_eol;
    issue_sol <= is_active && (position == '0);
    issue_comp <= comp;
    issue_zero <= zero;
    issue_slot <= stream_line[0];
  end

  // loaded with the head whether or not it issues, which keeps the gate off
  // the late issue decision
  isc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_data <= head_data;
  end

  // distribution, one register beside each lane for pixels and configuration alike
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic        lane_reset_n;
    logic        pixel_clk;
    logic        config_clk;
    logic [29:0] pixel_q;
    logic [8:0]  addr_q;
    logic [27:0] data_q;

    always_ff @(posedge clk) begin
      lane_reset_n <= core_rst_n;
    end

    always_ff @(posedge clk) begin
      if (!lane_reset_n) begin
        lane_pix_valid[k] <= 1'b0;
        lane_cfg_valid[k] <= 1'b0;
      end else begin
        lane_pix_valid[k] <= issue_valid;
        lane_cfg_valid[k] <= cfg_valid;
      end
    end

    always_ff @(posedge clk) begin
      lane_pix_sof[k] <= issue_sof;
      lane_pix_eol[k] <= issue_eol;
      lane_pix_sol[k] <= issue_sol;
      lane_pix_comp[k] <= issue_comp;
      lane_pix_zero[k] <= issue_zero;
      lane_pix_slot[k] <= issue_slot;
    end

    isc_clock_gate u_pixel_gate (
      .clk         (clk),
      .enable      (issue_valid),
      .test_enable (scan_en),
      .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      pixel_q <= issue_data[30 * k +: 30];
    end

    assign lane_pix_data[k] = pixel_q;

    isc_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (cfg_valid),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      addr_q <= cfg_addr;
      data_q <= cfg_data;
    end

    assign lane_cfg_addr[k] = addr_q;
    assign lane_cfg_data[k] = data_q;
  end

  position_known : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
    (xfer_ahead == xfer + 12'd4) && (xfer_in_width == (xfer < {2'b00, words_per_line})));

  credit_overflow : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
    out_credits <= CREDIT_BITS'(OUTPUT_FIFO_WORDS));

endmodule

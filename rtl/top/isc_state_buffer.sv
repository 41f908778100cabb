module isc_state_buffer
  import isc_pkg::*;
(
  input  logic                clk,
  input  logic                port_rst_n,
  input  logic                core_rst_n,
  input  logic                scan_en,

  input  logic [9:0]          words_per_line,

  input  logic                start_valid,
  input  logic [2:0]          start_group,
  input  logic                close_valid,
  input  logic                line_valid,
  input  logic [1:0]          line_number,
  input  logic [7:0]          line_groups,
  input  logic                break_valid,
  input  logic [1:0]          break_line,
  input  logic                group_open,

  input  logic [3:0]          lane_wr_valid,
  input  logic [3:0]          lane_wr_slot,
  input  logic [3:0][7:0]     lane_wr_group,

  input  logic                fill_head_valid,
  input  logic                fill_head_sof,
  output logic                fill_grant,
  input  logic                drain_credit_ready,
  output logic                drain_grant,
  output logic                drain_out_valid,
  output logic                drain_out_sof,

  output logic [7:0][9:0]     bank_select,
  output logic [7:0]          bank_enable,
  output logic [3:0]          write_pop,
  output logic [7:0]          drain_row,
  output logic [7:0]          fill_row,
  output logic                drain_mux_valid,
  output logic                drain_return_valid,
  output logic [7:0]          drain_mux_bank,
  input  logic [7:0]          bank_ce,
  input  logic [7:0]          bank_we,
  input  logic [7:0][7:0]     bank_addr,
  input  logic [7:0][127:0]   bank_wdata,
  output logic [7:0][127:0]   bank_rdata,

  output logic [1:0]          fill_line,
  output logic [9:0]          fill_word,
  output logic                fill_frame_start,
  output logic                flushing,
  output logic                flush_done,
  output logic [1:0]          base_line,
  output logic                buffer_quiet
);

  // a group start leaves the issue register five edges before its reads load
  // the bank input registers: three stages here, then the select register
  localparam int PLAN_STAGES = 3;
  localparam int QUEUE_DEPTH = WRITE_QUEUE_WORDS;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int DRAIN_STAGES = 6;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // events from the pixel input
  logic [PLAN_STAGES-1:0]       plan_valid;
  logic [PLAN_STAGES-1:0][2:0]  plan_group;
  logic                         close_in;
  logic                         line_in;
  logic [1:0]                   line_in_number;
  logic [7:0]                   line_in_groups;
  logic                         break_in;
  logic [1:0]                   break_in_line;
  logic                         open_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plan_valid <= '0;
      close_in <= 1'b0;
      line_in <= 1'b0;
      break_in <= 1'b0;
      open_in <= 1'b0;
    end else begin
      plan_valid <= {plan_valid[PLAN_STAGES-2:0], start_valid};
      close_in <= close_valid;
      line_in <= line_valid;
      break_in <= break_valid;
      open_in <= group_open;
    end
  end

  always_ff @(posedge clk) begin
    plan_group <= {plan_group[PLAN_STAGES-2:0], start_group};
    line_in_number <= line_number;
    line_in_groups <= line_groups;
    break_in_line <= break_line;
  end

  // write queue mirrors, one per lane
  logic [3:0]                         mirror_valid;
  logic [3:0][7:0]                    mirror_bank;
  logic [3:0]                         mirror_slot;
  logic [3:0][7:0]                    mirror_group;
  logic [3:0][COUNT_BITS-1:0]         mirror_count;
  logic [3:0]                         write_go;

  for (genvar k = 0; k < 4; k++) begin : g_mirror
    logic [QUEUE_DEPTH-1:0][7:0]    entry_bank;
    logic [QUEUE_DEPTH-1:0]         entry_slot;
    logic [QUEUE_DEPTH-1:0][7:0]    entry_group;
    logic [QUEUE_DEPTH-1:0]         push_at;
    logic [QUEUE_DEPTH-1:0]         pop_at;
    logic [7:0]                     push_bank;

    assign push_bank = 8'(1) << {lane_wr_group[k][0], lane_wr_group[k][2:1] + 2'(k)};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        mirror_count[k] <= '0;
        push_at <= QUEUE_DEPTH'(1);
        pop_at <= QUEUE_DEPTH'(1);
      end else begin
        if (lane_wr_valid[k] && !write_go[k]) begin
          mirror_count[k] <= mirror_count[k] + COUNT_BITS'(1);
        end else if (!lane_wr_valid[k] && write_go[k]) begin
          mirror_count[k] <= mirror_count[k] - COUNT_BITS'(1);
        end
        if (lane_wr_valid[k]) begin
          push_at <= {push_at[QUEUE_DEPTH-2:0], push_at[QUEUE_DEPTH-1]};
        end
        if (write_go[k]) begin
          pop_at <= {pop_at[QUEUE_DEPTH-2:0], pop_at[QUEUE_DEPTH-1]};
        end
      end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if (lane_wr_valid[k] && push_at[i]) begin
          entry_bank[i] <= push_bank;
          entry_slot[i] <= lane_wr_slot[k];
          entry_group[i] <= lane_wr_group[k];
        end
      end
    end

    always_comb begin
      mirror_bank[k] = '0;
      mirror_slot[k] = 1'b0;
      mirror_group[k] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        mirror_bank[k] = mirror_bank[k] | ({8{pop_at[i]}} & entry_bank[i]);
        mirror_slot[k] = mirror_slot[k] | (pop_at[i] & entry_slot[i]);
        mirror_group[k] = mirror_group[k] | ({8{pop_at[i]}} & entry_group[i]);
      end
    end

    assign mirror_valid[k] = mirror_count[k] != '0;
  end

  // ordering pointers, the fill and drain ones with their successors and the
  // registered eligibility of their words
  logic [1:0]       fill_line_q;
  logic [9:0]       fill_word_q;
  logic [1:0]       fill_line_next;
  logic [9:0]       fill_word_next;
  logic [1:0]       drain_line;
  logic [9:0]       drain_word;
  logic [1:0]       drain_line_next;
  logic [9:0]       drain_word_next;
  logic [3:0][1:0]  write_line;
  logic [3:0][7:0]  write_group;
  logic [3:0]       line_ended;
  logic [3:0][7:0]  line_read_groups;
  logic [3:0]       line_sof;
  logic [3:0][3:0]  writes_owed;
  logic [1:0]       cut_line;
  logic             drain_eligible;
  logic             fill_eligible;
  logic [10:0]      word_gap;
  logic [10:0]      gap_limit;
  logic [10:0]      gap_limit_less;
  logic [9:0]       word_last;

  // a filled word may go to the fabric once its lane has written it back, or
  // once its line ended before the group was read
  function automatic logic drain_may(input logic [1:0] line, input logic [9:0] word,
                                     input logic [3:0][1:0] lane_line, input logic [3:0][7:0] lane_group,
                                     input logic [3:0] ended, input logic [3:0][7:0] read_groups);
    logic [3:0] written;
    logic [3:0] unread;
    logic [1:0] lead;

    for (int k = 0; k < 4; k++) begin
      lead = lane_line[k] - line;
      written[k] = (lead == 2'd1) || (lead == 2'd2) || ((lead == 2'd0) && (lane_group[k] > word[9:2]));
      unread[k] = ended[k] && (word[9:2] >= read_groups[k]);
    end
    return written[word[1:0]] || unread[line];
  endfunction

  // lane reads planned for the next bank cycle
  logic       read_busy;
  logic       read_half;
  logic [2:0] read_group;

  assign read_busy = plan_valid[PLAN_STAGES-1];
  assign read_group = plan_group[PLAN_STAGES-1];
  assign read_half = read_group[0];

  // drain candidate
  logic [4:0] drain_row_group;
  logic [1:0] drain_lane;
  logic [7:0] drain_bank;
  logic [7:0] drain_bank_next;
  logic [7:0] busy_banks;
  logic       drain_ok;
  logic       drain_go;

  assign busy_banks = read_busy ? (read_half ? 8'hf0 : 8'h0f) : 8'h00;
  assign drain_row_group = drain_word[9:5];
  assign drain_lane = drain_word[1:0];
  assign drain_ok = drain_eligible && drain_credit_ready;
  assign drain_go = drain_ok && ((drain_bank & busy_banks) == '0);

  // fill candidate
  logic [4:0] fill_row_group;
  logic [1:0] fill_lane;
  logic [7:0] fill_bank;
  logic [7:0] fill_bank_next;
  logic       fill_ok;
  logic       fill_go;

  assign fill_row_group = fill_word_q[9:5];
  assign fill_lane = fill_word_q[1:0];
  assign fill_ok = fill_head_valid && fill_eligible && !flushing;
  assign fill_go = fill_ok && ((fill_bank & (busy_banks | (drain_ok ? drain_bank : 8'h00))) == '0);

  // lane writes, lowest lane first
  always_comb begin
    logic [7:0] taken;

    taken = busy_banks | (drain_ok ? drain_bank : 8'h00) | (fill_ok ? fill_bank : 8'h00);
    for (int k = 0; k < 4; k++) begin
      write_go[k] = mirror_valid[k] && ((mirror_bank[k] & taken) == '0);
      taken = taken | (mirror_valid[k] ? mirror_bank[k] : 8'h00);
    end
  end

  assign fill_grant = fill_go;
  assign drain_grant = drain_go;

  // bank selects for the next cycle
  logic [7:0][9:0] select_next;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 4; k++) begin
        select_next[b][k] = read_busy && (read_half == b[2]) && ((read_group[2:1] + 2'(k)) == b[1:0]);
        select_next[b][6 + k] = write_go[k] && mirror_bank[k][b];
      end
      select_next[b][4] = drain_go && drain_bank[b];
      select_next[b][5] = fill_go && fill_bank[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_select <= '0;
      bank_enable <= '0;
      write_pop <= '0;
    end else begin
      bank_select <= select_next;
      for (int b = 0; b < 8; b++) begin
        bank_enable[b] <= |select_next[b];
      end
      write_pop <= write_go;
    end
  end

  // rows follow the pointers every cycle and are used only after a grant,
  // which keeps the grants off these registers
  always_ff @(posedge clk) begin
    drain_row <= (drain_line[0] ? 8'd120 : 8'd0) + 8'(30 * drain_lane) + {3'b000, drain_row_group};
    fill_row <= (fill_line_q[0] ? 8'd120 : 8'd0) + 8'(30 * fill_lane) + {3'b000, fill_row_group};
  end

  // pointer advance
  logic       fill_wrap;
  logic       drain_wrap;
  logic       drain_may_now;
  logic       drain_may_next;
  logic       gap_open;
  logic       gap_filled;
  logic [10:0] gap_up;
  logic [10:0] gap_down;
  logic       settled;
  logic       settled_q;
  logic       flush_ready;
  logic       flush_now;
  logic [1:0] restart_line;
  logic [3:0][1:0] write_line_step;
  logic       cut_soon;
  logic [1:0] cut_soon_line;

  assign fill_wrap = fill_word_next == word_last;
  assign drain_wrap = drain_word_next == word_last;

  // one-hot bank of a word of the stream order
  function automatic logic [7:0] bank_of(input logic [4:0] word);
    return 8'(1) << {word[2], word[4:3] + word[1:0]};
  endfunction

  logic [9:0] fill_word_after;
  logic [9:0] drain_word_after;

  assign fill_word_after = fill_wrap ? 10'd0 : fill_word_next + 10'd1;
  assign drain_word_after = drain_wrap ? 10'd0 : drain_word_next + 10'd1;

  // the interrupted line is not drained. The break is taken a cycle before the
  // flush starts, so the registered eligibility never lags it.
  assign cut_soon = flushing || break_in;
  assign cut_soon_line = flushing ? cut_line : break_in_line;
  assign drain_may_now = drain_may(drain_line, drain_word, write_line, write_group, line_ended, line_read_groups)
                         && !(cut_soon && (drain_line == cut_soon_line));
  assign drain_may_next = drain_may(drain_line_next, drain_word_next, write_line, write_group, line_ended, line_read_groups)
                          && !(cut_soon && (drain_line_next == cut_soon_line));

  // words filled and not yet drained, at most two lines
  always_comb begin
    if (fill_go && !drain_go) begin
      gap_open = word_gap < gap_limit_less;
      gap_filled = 1'b1;
    end else if (!fill_go && drain_go) begin
      gap_open = 1'b1;
      gap_filled = word_gap > 11'd1;
    end else begin
      gap_open = word_gap < gap_limit;
      gap_filled = word_gap != '0;
    end
  end

  assign restart_line = (fill_word_q == '0) ? fill_line_q : fill_line_q + 2'd1;
  assign settled = !break_in && !open_in && (writes_owed == '0) && (mirror_valid == '0);
  assign flush_ready = flushing && settled && settled_q && !drain_eligible;

  for (genvar k = 0; k < 4; k++) begin : g_write_line
    assign write_line_step[k] = (mirror_slot[k] != write_line[k][0]) ? write_line[k] + 2'd1 : write_line[k];
  end

  // limits from the width, which changes only with the streams quiet
  always_ff @(posedge clk) begin
    gap_limit <= {words_per_line, 1'b0};
    gap_limit_less <= {words_per_line, 1'b0} - 11'd1;
    word_last <= words_per_line - 10'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_line_q <= '0;
      fill_word_q <= '0;
      fill_line_next <= '0;
      fill_word_next <= 10'd1;
      fill_bank <= 8'h01;
      fill_bank_next <= 8'h02;
      fill_eligible <= 1'b0;
      drain_line <= '0;
      drain_word <= '0;
      drain_line_next <= '0;
      drain_word_next <= 10'd1;
      drain_bank <= 8'h01;
      drain_bank_next <= 8'h02;
      drain_eligible <= 1'b0;
      word_gap <= '0;
      gap_up <= 11'd1;
      gap_down <= 11'h7ff;
      write_line <= '0;
      write_group <= '0;
      line_ended <= '0;
      flushing <= 1'b0;
      cut_line <= '0;
      flush_done <= 1'b0;
      base_line <= '0;
      settled_q <= 1'b0;
      flush_now <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      settled_q <= settled;
      fill_eligible <= gap_open;
      drain_eligible <= gap_filled && (drain_go ? drain_may_next : drain_may_now);
      // the count keeps its neighbours, so that the grants only choose
      if (fill_go && !drain_go) begin
        word_gap <= gap_up;
        gap_up <= gap_up + 11'd1;
        gap_down <= word_gap;
      end else if (!fill_go && drain_go) begin
        word_gap <= gap_down;
        gap_up <= word_gap;
        gap_down <= gap_down - 11'd1;
      end

      if (fill_go) begin
        if (fill_word_q == '0) begin
          line_ended[fill_line_q] <= 1'b0;
        end
        fill_line_q <= fill_line_next;
        fill_word_q <= fill_word_next;
        fill_bank <= fill_bank_next;
        fill_word_next <= fill_word_after;
        fill_bank_next <= fill_wrap ? 8'h01 : bank_of(fill_word_next[4:0] + 5'd1);
        if (fill_wrap) begin
          fill_line_next <= fill_line_next + 2'd1;
        end
      end

      if (line_in) begin
        line_ended[line_in_number] <= 1'b1;
      end

      if (drain_go) begin
        drain_line <= drain_line_next;
        drain_word <= drain_word_next;
        drain_bank <= drain_bank_next;
        drain_word_next <= drain_word_after;
        drain_bank_next <= drain_wrap ? 8'h01 : bank_of(drain_word_next[4:0] + 5'd1);
        if (drain_wrap) begin
          drain_line_next <= drain_line_next + 2'd1;
        end
      end

      for (int k = 0; k < 4; k++) begin
        if (write_go[k]) begin
          write_line[k] <= write_line_step[k];
          write_group[k] <= mirror_group[k] + 8'd1;
        end
      end

      flush_now <= flush_ready && !flush_now;

      if (break_in && !flushing) begin
        flushing <= 1'b1;
        cut_line <= break_in_line;
      end

      // restart every pointer on a fresh line once the flushed words are settled
      if (flush_now) begin
        flushing <= 1'b0;
        flush_done <= 1'b1;
        base_line <= restart_line;
        fill_line_q <= restart_line;
        fill_word_q <= '0;
        fill_line_next <= restart_line;
        fill_word_next <= 10'd1;
        fill_bank <= 8'h01;
        fill_bank_next <= 8'h02;
        fill_eligible <= 1'b0;
        drain_line <= restart_line;
        drain_word <= '0;
        drain_line_next <= restart_line;
        drain_word_next <= 10'd1;
        drain_bank <= 8'h01;
        drain_bank_next <= 8'h02;
        drain_eligible <= 1'b0;
        word_gap <= '0;
        gap_up <= 11'd1;
        gap_down <= 11'h7ff;
        for (int k = 0; k < 4; k++) begin
          write_line[k] <= restart_line;
          write_group[k] <= '0;
        end
        line_ended <= '0;
      end
    end
  end

  // line records: frame start seen by the fill, groups read before the line ended
  always_ff @(posedge clk) begin
    if (fill_go && (fill_word_q == '0)) begin
      line_sof[fill_line_q] <= fill_head_sof;
    end
    if (line_in) begin
      line_read_groups[line_in_number] <= line_in_groups;
    end
  end

  // writes still to come from groups the lanes have closed, counted off a
  // cycle after the grant
  for (genvar k = 0; k < 4; k++) begin : g_owed
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        writes_owed[k] <= '0;
      end else if (close_in && !write_pop[k]) begin
        writes_owed[k] <= writes_owed[k] + 4'd1;
      end else if (!close_in && write_pop[k]) begin
        writes_owed[k] <= writes_owed[k] - 4'd1;
      end
    end

    owed_underflow : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
      !(write_pop[k] && !close_in && (writes_owed[k] == '0)));
  end

  // drain read pipeline, from the grant to the drain output register
  logic [DRAIN_STAGES-1:0]       drain_valid_pipe;
  logic [DRAIN_STAGES-1:0]       drain_sof_pipe;
  logic [3:0][7:0]               drain_bank_pipe;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_valid_pipe <= '0;
    end else begin
      drain_valid_pipe <= {drain_valid_pipe[DRAIN_STAGES-2:0], drain_go};
    end
  end

  always_ff @(posedge clk) begin
    drain_sof_pipe <= {drain_sof_pipe[DRAIN_STAGES-2:0], line_sof[drain_line] && (drain_word == '0)};
    drain_bank_pipe <= {drain_bank_pipe[2:0], drain_bank};
  end

  assign drain_mux_valid = drain_valid_pipe[3];
  assign drain_mux_bank = drain_bank_pipe[3];
  assign drain_return_valid = drain_valid_pipe[4];
  assign drain_out_valid = drain_valid_pipe[5];
  assign drain_out_sof = drain_sof_pipe[5];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_frame_start <= 1'b0;
      buffer_quiet <= 1'b0;
    end else begin
      fill_frame_start <= fill_go && fill_head_sof;
      buffer_quiet <= !flushing && !open_in && (fill_line_q == drain_line) && (fill_word_q == drain_word)
                      && (writes_owed == '0) && (mirror_valid == '0) && (drain_valid_pipe == '0);
    end
  end

  assign fill_line = fill_line_q;
  assign fill_word = fill_word_q;

  // state banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    isc_sram_256x128 u_bank (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .ce      (bank_ce[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[b]),
      .wdata   (bank_wdata[b]),
      .rdata   (bank_rdata[b])
    );
  end

  fill_within_two_lines : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
    ((fill_line_q - drain_line) != 2'd3) && (word_gap <= gap_limit)
    && (gap_up == word_gap + 11'd1) && (gap_down == word_gap - 11'd1));

  banks_follow_words : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
    (fill_bank == bank_of(fill_word_q[4:0])) && (drain_bank == bank_of(drain_word[4:0]))
    && (fill_bank_next == bank_of(fill_word_next[4:0])) && (drain_bank_next == bank_of(drain_word_next[4:0])));

  mirror_overflow : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
    (lane_wr_valid & ~write_go & {mirror_count[3] == COUNT_BITS'(QUEUE_DEPTH), mirror_count[2] == COUNT_BITS'(QUEUE_DEPTH),
                                  mirror_count[1] == COUNT_BITS'(QUEUE_DEPTH), mirror_count[0] == COUNT_BITS'(QUEUE_DEPTH)}) == '0);

endmodule

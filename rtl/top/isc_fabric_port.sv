module isc_fabric_port
  import isc_pkg::*;
(
  input  logic          clk,
  input  logic          port_rst_n,
  input  logic          core_rst_n,
  input  logic          scan_en,

  input  logic          fill_valid,
  input  logic [127:0]  fill_data,
  input  logic          fill_sof,
  output logic          fill_credit,
  output logic          drain_valid,
  output logic [127:0]  drain_data,
  output logic          drain_sof,
  input  logic          drain_credit,

  input  logic          compensate,
  input  logic [9:0]    words_per_line,
  input  logic [11:0]   height,
  input  logic          settings_pending,
  input  logic          settings_apply,

  output logic          fill_head_valid,
  output logic          fill_head_sof,
  input  logic          fill_grant,
  output logic [127:0]  fill_word_data,
  output logic          drain_credit_ready,
  input  logic          drain_grant,
  input  logic          drain_out_valid,
  input  logic          drain_out_sof,
  input  logic [127:0]  drain_return_data,
  input  logic          flush_done,

  input  logic          break_valid,
  output logic          fill_error,
  output logic          fill_discard,

  output logic          fabric_quiet
);

  localparam int DEPTH = FILL_FIFO_WORDS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int DRAIN_BITS = $clog2(DRAIN_CREDITS_MAX + 1);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // settings and events from across the die
  logic        compensate_in;
  logic        pending_in;
  logic        apply_in;
  logic        break_in;
  logic        flush_done_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compensate_in <= 1'b0;
      pending_in <= 1'b0;
      apply_in <= 1'b0;
      break_in <= 1'b0;
      flush_done_in <= 1'b0;
    end else begin
      compensate_in <= compensate;
      pending_in <= settings_pending;
      apply_in <= settings_apply;
      break_in <= break_valid;
      flush_done_in <= flush_done;
    end
  end

  // the frame's last line and the word before the last of a line
  logic [11:0] height_last;
  logic [9:0]  words_last;
  logic [9:0]  words_last2;

  always_ff @(posedge clk) begin
    height_last <= height - 12'd1;
    words_last <= words_per_line - 10'd1;
    words_last2 <= words_per_line - 10'd2;
  end

  // fill input register
  logic          fill_in_valid;
  logic [127:0]  fill_in_data;
  logic          fill_in_sof;
  logic          fill_in_clk;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fill_in_valid <= 1'b0;
    end else begin
      fill_in_valid <= fill_valid;
    end
  end

  isc_clock_gate u_fill_in_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_in_clk)
  );

  always_ff @(posedge fill_in_clk) begin
    fill_in_data <= fill_data;
    fill_in_sof <= fill_sof;
  end

  // fill fifo, with the head's flags kept in registers
  logic [127:0]              entry_data [DEPTH];
  logic                      entry_sof [DEPTH];
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [DEPTH-1:0]          read_at;
  logic [DEPTH-1:0]          read_after;
  logic [POINTER_BITS-1:0]   read_index;
  logic [COUNT_BITS-1:0]     count;
  logic                      pop;
  logic                      drop;
  logic [127:0]              head_data;
  logic                      head_present;
  logic                      head_sof;

  assign read_after = {read_at[DEPTH-2:0], read_at[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_at <= DEPTH'(1);
      read_index <= '0;
      count <= '0;
    end else begin
      if (fill_in_valid) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_at <= read_after;
        read_index <= read_index + POINTER_BITS'(1);
      end
      if (fill_in_valid && !pop) begin
        count <= count + COUNT_BITS'(1);
      end else if (!fill_in_valid && pop) begin
        count <= count - COUNT_BITS'(1);
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic         load;
    logic [127:0] data_q;
    logic         sof_q;

    assign load = fill_in_valid && (write_pointer == POINTER_BITS'(i));

    isc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= fill_in_data;
      sof_q <= fill_in_sof;
    end

    assign entry_data[i] = data_q;
    assign entry_sof[i] = sof_q;
  end

  // the flag of the word behind the head takes a pointer of its own, away
  // from the heavy selects of the data
  logic after_sof;

  assign after_sof = entry_sof[read_index + POINTER_BITS'(1)];

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({128{read_at[i]}} & entry_data[i]);
    end
  end

  // word count in the frame and the fill_sof check
  logic [COUNT_BITS-1:0] owed;
  logic        discard;
  logic        resync_allowed;
  logic        realign;
  logic [11:0] pop_line;
  logic [9:0]  pop_word;
  logic        expect_sof;
  logic        mismatch;
  logic [11:0] next_pop_line;
  logic [9:0]  next_pop_word;
  logic        pop_at_last;

  assign mismatch = compensate_in && !discard && head_present && (head_sof != expect_sof);
  assign fill_head_sof = head_sof;
  assign drop = head_present && (!compensate_in || (discard && !head_sof));
  assign pop = fill_grant || drop;

  always_comb begin
    if (head_sof) begin
      next_pop_line = '0;
      next_pop_word = 10'd1;
    end else if (pop_word == words_last) begin
      next_pop_line = (pop_line == height_last) ? 12'd0 : pop_line + 12'd1;
      next_pop_word = '0;
    end else begin
      next_pop_line = pop_line;
      next_pop_word = pop_word + 10'd1;
    end
  end

  // next head state, formed for both outcomes of the grant, so that the word
  // offered to the banks comes from a register and the grant only chooses
  logic present_kept;
  logic sof_kept;
  logic present_popped;
  logic sof_popped;
  logic present_next;
  logic sof_next;
  logic expect_next;
  logic discard_next;
  logic allowed_next;
  logic valid_kept;
  logic valid_granted;

  assign present_popped = fill_in_valid || (count != COUNT_BITS'(1));
  assign sof_popped = (count == COUNT_BITS'(1)) ? fill_in_sof : after_sof;
  assign present_kept = drop ? present_popped : (head_present || fill_in_valid);
  assign sof_kept = drop ? sof_popped : (head_present ? head_sof : fill_in_sof);
  assign present_next = fill_grant ? present_popped : present_kept;
  assign sof_next = fill_grant ? sof_popped : sof_kept;

  always_comb begin
    logic expect_kept;
    logic expect_granted;
    logic discard_kept;

    discard_kept = discard || mismatch || break_in;
    allowed_next = resync_allowed && !mismatch && !break_in;
    if (flush_done_in) begin
      allowed_next = 1'b1;
    end

    // lines hold at least four words, so only the frame's last word is
    // followed by a frame start
    expect_kept = apply_in || expect_sof;
    expect_granted = apply_in || (!head_sof && pop_at_last);

    valid_kept = compensate && present_kept && (discard_kept ? (sof_kept && allowed_next) : (sof_kept == expect_kept));
    valid_granted = compensate && present_popped && (break_in ? (sof_popped && allowed_next) : (sof_popped == expect_granted));

    expect_next = fill_grant ? expect_granted : expect_kept;
    discard_next = fill_grant ? break_in : discard_kept;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_present <= 1'b0;
      fill_head_valid <= 1'b0;
      discard <= 1'b0;
      resync_allowed <= 1'b1;
      realign <= 1'b0;
      pop_line <= '0;
      pop_word <= '0;
      pop_at_last <= 1'b0;
      expect_sof <= 1'b1;
      fill_error <= 1'b0;
    end else begin
      head_present <= present_next;
      fill_head_valid <= fill_grant ? valid_granted : valid_kept;
      discard <= discard_next;
      resync_allowed <= allowed_next;
      expect_sof <= expect_next;
      fill_error <= mismatch;

      if (fill_grant) begin
        pop_line <= next_pop_line;
        pop_word <= next_pop_word;
        pop_at_last <= !head_sof && (pop_line == height_last) && (pop_word == words_last2);
        if (discard) begin
          realign <= 1'b1;
        end
      end

      if (realign && (owed == '0) && !fill_in_valid && !head_present) begin
        realign <= 1'b0;
      end

      if (apply_in) begin
        pop_line <= '0;
        pop_word <= '0;
        pop_at_last <= 1'b0;
        realign <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_sof <= sof_next;
  end

  assign fill_discard = discard;

  // word handed to the bank; it takes the head in every cycle, and the bank
  // reads it only in the cycle after a grant
  logic fill_word_clk;

  isc_clock_gate u_fill_word_gate (
    .clk         (clk),
    .enable      (head_present),
    .test_enable (scan_en),
    .gated_clk   (fill_word_clk)
  );

  always_ff @(posedge fill_word_clk) begin
    fill_word_data <= head_data;
  end

  // fill credits, one for every entry neither filled nor promised
  logic [11:0]           credit_line;
  logic [9:0]            credit_word;
  logic                  at_boundary;
  logic                  running;
  logic                  grant;

  assign at_boundary = (credit_line == '0) && (credit_word == '0);
  // no grant while new settings land, since the count restarts then
  assign running = compensate_in && !apply_in && !realign && !(pending_in && at_boundary);
  assign grant = running && ((COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(owed) < (COUNT_BITS + 1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      owed <= '0;
      fill_credit <= 1'b0;
    end else begin
      owed <= owed + COUNT_BITS'(grant) - COUNT_BITS'(fill_in_valid);
      fill_credit <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_line <= '0;
      credit_word <= '0;
    end else if (apply_in) begin
      credit_line <= '0;
      credit_word <= '0;
    end else if (realign) begin
      credit_line <= pop_line;
      credit_word <= pop_word;
    end else if (grant) begin
      if (credit_word == words_last) begin
        credit_word <= '0;
        credit_line <= (credit_line == height_last) ? 12'd0 : credit_line + 12'd1;
      end else begin
        credit_word <= credit_word + 10'd1;
      end
    end
  end

  // drain credits and output register
  logic                  drain_credit_in;
  logic [DRAIN_BITS-1:0] drain_credits;
  logic                  drain_clk;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      drain_credit_in <= 1'b0;
      drain_credits <= '0;
      drain_credit_ready <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      drain_credit_in <= drain_credit;
      drain_valid <= drain_out_valid;
      if (drain_credit_in && !drain_grant) begin
        drain_credits <= drain_credits + DRAIN_BITS'(1);
        drain_credit_ready <= 1'b1;
      end else if (!drain_credit_in && drain_grant) begin
        drain_credits <= drain_credits - DRAIN_BITS'(1);
        drain_credit_ready <= drain_credits != DRAIN_BITS'(1);
      end
    end
  end

  isc_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_out_valid),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= drain_return_data;
  end

  // the flag is reset so that no output is unknown after reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      drain_sof <= 1'b0;
    end else if (drain_out_valid) begin
      drain_sof <= drain_out_sof;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fabric_quiet <= 1'b0;
    end else begin
      fabric_quiet <= (!compensate_in || (pending_in && at_boundary)) && !realign && (owed == '0)
                      && !fill_in_valid && !head_present && !drain_valid;
    end
  end

  fifo_overflow : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
    !(fill_in_valid && !pop && (count == COUNT_BITS'(DEPTH))));

  last_word_known : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
    pop_at_last == ((pop_line == height_last) && (pop_word == words_last)));

  pointers_agree : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
    read_at == (DEPTH'(1) << read_index));

  head_in_step : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
    head_present == (count != '0));

  fill_without_credit : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1)
    !(fill_valid && (owed <= COUNT_BITS'(fill_in_valid))));

  drain_credit_limit : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1)
    drain_credits <= DRAIN_BITS'(DRAIN_CREDITS_MAX));

  drain_without_credit : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1)
    !(drain_grant && (drain_credits == '0)));

endmodule

module isc_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TERMS = isc_pkg::TIME_CONSTANTS;
  localparam logic [23:0] SIGNATURE = 24'h15CC0F;
  localparam int MAX_WIDTH = 3840;
  localparam int MAX_HEIGHT = 2160;
  localparam int FILL_FIFO_WORDS = 16;
  localparam int DRAIN_CREDITS = 16;
  localparam int RESET_CYCLES = 32;
  localparam int READY_AFTER_RESET = 9;
  localparam int TABLE_HOLD = 32;
  localparam int RESIDUAL_BIN = 40;
  localparam int FABRIC_LATENCY_BOUND = 8;
  localparam int SLOW_FABRIC_LATENCY = 20;
  localparam int ANSWER_QUEUE = 64;

  // A frame start counts as in step with the fill only when the fill word that
  // resynchronises the stream was sent at least this many cycles earlier. Tests
  // keep clear of the window so that the outcome does not depend on the
  // engine's internal latency.
  localparam int STEP_MARGIN = 100;

  localparam int QUEUE = 1 << 16;
  localparam int CASE_ENTRIES = 1 << 17;
  localparam int MEMORY_WORDS = 1 << 15;
  localparam int LINE_TAGS = 1 << 13;

  // clock and reset
  real period_ns = 0.940;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.940;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ports
  logic pix_in_valid = 1'b0;
  logic [119:0] pix_in_data = '0;
  logic pix_in_sof = 1'b0;
  logic pix_in_eol = 1'b0;
  wire pix_in_ready;
  wire pix_out_valid;
  wire [119:0] pix_out_data;
  wire pix_out_sof;
  wire pix_out_eol;
  logic pix_out_ready = 1'b0;
  logic fill_valid = 1'b0;
  logic [127:0] fill_data = '0;
  logic fill_sof = 1'b0;
  wire fill_credit;
  wire drain_valid;
  wire [127:0] drain_data;
  wire drain_sof;
  logic drain_credit = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  isc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_data(pix_in_data),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .pix_in_ready(pix_in_ready),
    .pix_out_valid(pix_out_valid),
    .pix_out_data(pix_out_data),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol),
    .pix_out_ready(pix_out_ready),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_sof(fill_sof),
    .fill_credit(fill_credit),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_sof(drain_sof),
    .drain_credit(drain_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run bookkeeping
  string test_name = "workload";
  string case_name = "";
  string case_folder = "tests/cases";
  longint cycle = 0;
  longint watchdog = 400000;
  int errors = 0;
  int max_errors = 30;

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == max_errors) $display("ERROR further errors are counted but not printed");
  endfunction

  // An outcome that the bench cannot predict. The test has to change, not the design.
  function automatic void scenario_error(string message);
    fail({"scenario: ", message});
  endfunction

  // random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [119:0] random_wide();
    return {24'(random32()), random32(), random32(), random32()};
  endfunction

  function automatic logic [127:0] random_word();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Codes lean towards both ends of the range so that both clamps are reached.
  function automatic logic [9:0] random_code();
    int pick = random_below(16);
    if (pick == 0) return 10'(random_below(24));
    if (pick == 1) return 10'(1023 - random_below(24));
    return 10'(random32());
  endfunction

  // a red bin of 0 or more keeps every red code inside that table bin
  int red_bin = -1;

  function automatic logic [119:0] random_transfer();
    logic [119:0] data;
    for (int pixel = 0; pixel < 4; pixel++) begin
      data[30 * pixel +: 30] = {random_code(), random_code(), random_code()};
      if (red_bin >= 0) data[30 * pixel + 20 +: 10] = {6'(red_bin), 4'(random32())};
    end
    if (data[119:96] == SIGNATURE) data[96] = ~data[96];
    return data;
  endfunction

  // compensation arithmetic

  function automatic int code_width(int term);
    case (TERMS)
      2: return 5;
      3: return (term == 0) ? 4 : 3;
      default: return (term < 2) ? 3 : 2;
    endcase
  endfunction

  logic [27:0] table_entry [3][64];
  bit table_written [3][64];
  logic [11:0] frame_decay [3][4];
  logic [11:0] frame_weight [3][4];
  int frame_count = 0;

  function automatic void compensate_color(input int color, input int code, input int bits,
                                           input bit zero, input int index,
                                           output int y, output int new_bits);
    logic [27:0] entry;
    int stress, gain, offset, shift, sum, residual, width, code_bits, term, difference;
    int fraction, dither, rounded;
    int terms [4];

    entry = table_entry[color][code >> 4];
    if (!table_written[color][code >> 4])
      scenario_error($sformatf("table entry %0d,%0d looked up before it was loaded", color, code >> 4));
    stress = int'(entry[27:18]);
    gain = int'(entry[17:9]);
    offset = int'(entry[8:0]) - (entry[8] ? 512 : 0);

    shift = 0;
    sum = 0;
    for (int i = 0; i < TERMS; i++) begin
      width = code_width(i);
      code_bits = (bits >> shift) & ((1 << width) - 1);
      shift += width;
      term = zero ? 0 : (code_bits << (14 - width));
      difference = 16 * stress - term;
      term = term + ((difference * int'(frame_decay[color][i])) >>> 12);
      if (term < 0) term = 0;
      if (term > 16383) term = 16383;
      terms[i] = term;
      sum += term * int'(frame_weight[color][i]);
    end
    residual = sum >>> 12;

    y = code - ((gain * residual) >>> 12) - offset;
    if (y < 0) y = 0;
    if (y > 1023) y = 1023;

    dither = (index + 37 * frame_count) % 256;
    dither = (dither << 8) | dither;
    shift = 0;
    new_bits = 0;
    for (int i = 0; i < TERMS; i++) begin
      width = code_width(i);
      fraction = 14 - width;
      rounded = (terms[i] + (dither >> (16 - fraction))) >> fraction;
      if (rounded > (1 << width) - 1) rounded = (1 << width) - 1;
      new_bits |= rounded << shift;
      shift += width;
    end
  endfunction

  // The pixel bus holds red in 29:20, but a state slice holds red in 9:0.
  function automatic void compensate_pixel(input logic [29:0] pixel, input logic [31:0] slice,
                                           input bit zero, input int index,
                                           output logic [29:0] result, output logic [31:0] new_slice);
    int y, bits;
    result = '0;
    new_slice = '0;
    for (int color = 0; color < 3; color++) begin
      compensate_color(color, int'(pixel[20 - 10 * color +: 10]), int'(slice[10 * color +: 10]),
                       zero, index, y, bits);
      result[20 - 10 * color +: 10] = 10'(y);
      new_slice[10 * color +: 10] = 10'(bits);
    end
  endfunction

  // scaler queue
  logic [119:0] scaler_data [QUEUE];
  bit scaler_sof [QUEUE];
  bit scaler_eol [QUEUE];
  int scaler_gap [QUEUE];
  int scaler_tag [QUEUE];
  int scaler_mark [QUEUE];
  int scaler_write = 0;
  int scaler_read = 0;
  int idle_run = 0;
  bit idle_garbage = 1'b1;

  longint mark_cycle [64];
  int line_offered [LINE_TAGS];
  int line_taken [LINE_TAGS];
  int line_number [LINE_TAGS];
  int line_frame [LINE_TAGS];
  int next_tag = 0;

  // transfers taken by the engine, in order
  logic [119:0] taken_data [QUEUE];
  bit taken_sof [QUEUE];
  bit taken_eol [QUEUE];
  longint taken_cycle [QUEUE];
  int taken_write = 0;
  int taken_read = 0;
  int taken_total = 0;

  // timing controller
  int ready_mode = 0;
  int ready_percent = 100;
  int ready_on = 1;
  int ready_off = 0;
  int ready_phase = 0;

  // fabric
  int fabric_latency = FABRIC_LATENCY_BOUND;
  logic [127:0] fabric_memory [MEMORY_WORDS];
  int fabric_position = 0;
  int fabric_frame_words = MAX_WIDTH / 4 * MAX_HEIGHT;
  int fabric_next_frame_words = MAX_WIDTH / 4 * MAX_HEIGHT;
  int fill_held = 0;
  int fill_pause_percent = 0;
  longint fill_pause_from = 0;
  longint fill_pause_to = 0;
  bit fill_hold_frame = 1'b0;
  bit fill_drop_sof = 1'b0;
  int fill_budget = -1;
  int fill_sof_sent = 0;
  int drain_position = 0;
  int drain_granted = 0;
  int drain_received = 0;
  int drain_initial = 0;
  longint fill_credit_cycle [ANSWER_QUEUE];
  longint drained_cycle [ANSWER_QUEUE];
  int drain_answer_write = 0;
  int drain_answer_read = 0;
  int drain_pause_percent = 0;
  longint drain_pause_from = 0;
  longint drain_pause_to = 0;
  bit drain_exact = 1'b0;
  bit reset_garbage = 1'b0;
  int fill_words_total = 0;
  int drain_words_total = 0;
  longint fill_answer_least = -1;
  longint fill_answer_most = -1;
  longint drain_answer_least = -1;
  longint drain_answer_most = -1;

  logic [127:0] fill_log_data [QUEUE];
  bit fill_log_sof [QUEUE];
  longint fill_log_cycle [QUEUE];
  int fill_log_write = 0;

  // expected outputs
  logic [121:0] expect_out [QUEUE];
  int expect_out_frame [QUEUE];
  int expect_out_line [QUEUE];
  int expect_out_position [QUEUE];
  logic [119:0] expect_out_input [QUEUE];
  int expect_out_fill [QUEUE];
  logic [119:0] expect_out_stale [QUEUE];
  int expect_out_write = 0;
  int expect_out_read = 0;
  int outputs_total = 0;
  int early_outputs = 0;

  // Expected drained words: the new slices, and the fill word for the slices of
  // pixels that did not arrive. A group that no pixel reached is drained as
  // filled, a partly filled group with bits 31:30 of every slice cleared.
  logic [127:0] expect_drain_word [QUEUE];
  logic [3:0] expect_drain_keep [QUEUE];
  int expect_drain_fill [QUEUE];
  bit expect_drain_sof [QUEUE];
  int expect_drain_line [QUEUE];
  int expect_drain_frame [QUEUE];
  int expect_drain_position [QUEUE];
  bit expect_drain_optional [QUEUE];
  int optional_pending = 0;
  int optional_drained = 0;
  int expect_drain_write = 0;
  int expect_drain_read = 0;
  int drain_expected_since_reset = 0;

  // case files
  logic [123:0] case_in [CASE_ENTRIES];
  logic [123:0] case_out [CASE_ENTRIES];
  logic [131:0] case_drain [CASE_ENTRIES];
  logic [127:0] case_memory [MEMORY_WORDS];
  logic [31:0] case_param [8];
  bit case_active = 1'b0;
  int case_out_read = 0;
  int case_drain_read = 0;
  int case_out_count = 0;
  int case_drain_count = 0;

  // model state
  logic [1:0] control = 2'b00;
  logic [11:0] width_register = 12'(MAX_WIDTH);
  logic [11:0] height_register = 12'(MAX_HEIGHT);
  logic [11:0] decay_register [3][4];
  logic [11:0] weight_register [3][4];
  bit compensate = 1'b0;
  int width = MAX_WIDTH;
  int height = MAX_HEIGHT;
  bit pending = 1'b0;
  bit mode_written = 1'b0;
  bit zero_next = 1'b0;
  bit settling = 1'b0;
  bit in_frame = 1'b0;
  int line = 0;
  int position = 0;
  bit frame_compensated = 1'b0;
  bit frame_zero = 1'b0;
  int frame_width = MAX_WIDTH;
  int frame_height = MAX_HEIGHT;
  bit out_of_step = 1'b0;
  int packet_left = 0;
  logic [15:0] packet_address = '0;
  int fill_read = 0;
  int line_id = 0;
  bit start_done = 1'b0;
  logic [127:0] group_word [4];
  logic [3:0] group_have = '0;
  int compensated_frames = 0;
  int zero_frames = 0;
  int bypass_frames = 0;
  bit credits_allowed = 1'b0;

  // fill limit while a change is pending
  int fill_limit = -1;

  // slot contents for mismatch reports
  logic [127:0] slot_word [2][960];
  int stream_line = 0;
  logic [119:0] stale_result = '0;

  // reset tracking
  bit in_reset = 1'b0;
  bit reset_seen = 1'b0;
  longint reset_edge = 0;
  longint start_edge = 0;
  bit taken_since_reset = 1'b0;
  bit drained_since_reset = 1'b0;
  bit offered_since_reset = 1'b0;
  int resets = 0;
  longint ready_edge = -1;
  longint reset_length = 0;
  longint first_taken_edge = -1;
  longint first_credit_edge = -1;

  // protocol tracking
  bit out_hold = 1'b0;
  logic [121:0] out_held = '0;
  int fill_check_pulses = 0;
  int fill_check_words = 0;

  function automatic int effective_width(logic [11:0] value);
    int result = int'({value[11:4], 4'b0000});
    return (result == 0 || result > MAX_WIDTH) ? MAX_WIDTH : result;
  endfunction

  function automatic int effective_height(logic [11:0] value);
    int result = int'(value);
    return (result == 0 || result > MAX_HEIGHT) ? MAX_HEIGHT : result;
  endfunction

  function automatic void model_reset();
    control = 2'b00;
    width_register = 12'(MAX_WIDTH);
    height_register = 12'(MAX_HEIGHT);
    for (int color = 0; color < 3; color++)
      for (int term = 0; term < 4; term++) begin
        decay_register[color][term] = '0;
        weight_register[color][term] = '0;
        frame_decay[color][term] = '0;
        frame_weight[color][term] = '0;
      end
    compensate = 1'b0;
    width = MAX_WIDTH;
    height = MAX_HEIGHT;
    fill_limit = -1;
    pending = 1'b0;
    mode_written = 1'b0;
    zero_next = 1'b0;
    settling = 1'b0;
    in_frame = 1'b0;
    line = 0;
    position = 0;
    frame_compensated = 1'b0;
    frame_zero = 1'b0;
    frame_width = MAX_WIDTH;
    frame_height = MAX_HEIGHT;
    out_of_step = 1'b0;
    packet_left = 0;
    frame_count = 0;
    stream_line = 0;
    start_done = 1'b0;
    group_have = '0;
    credits_allowed = 1'b0;
    taken_read = taken_write;
    expect_out_read = expect_out_write;
    expect_drain_read = expect_drain_write;
    optional_pending = 0;
    drain_expected_since_reset = 0;
    fill_read = fill_log_write;
    line_id++;
    out_hold = 1'b0;
  endfunction

  function automatic void fabric_reset();
    fabric_position = 0;
    fabric_frame_words = MAX_WIDTH / 4 * MAX_HEIGHT;
    fabric_next_frame_words = fabric_frame_words;
    fill_held = 0;
    drain_position = 0;
    drain_granted = 0;
    drain_received = 0;
    drain_initial = DRAIN_CREDITS;
    drain_answer_read = drain_answer_write;
    fill_check_pulses = 0;
    fill_check_words = 0;
  endfunction

  // configuration

  // end of the frame that the fill credits granted so far have reached
  function automatic int fill_stop();
    int granted = fill_log_write + fill_held;
    int frame_begin = fill_log_write - fabric_position;
    int frame_words = width / 4 * height;
    if (granted <= frame_begin) return frame_begin;
    return frame_begin + (granted - frame_begin + frame_words - 1) / frame_words * frame_words;
  endfunction

  function automatic void mode_write();
    if (settling)
      scenario_error("mode or geometry write in the blanking in which the engine applies settings");
    if (compensate) begin
      if (!pending) fill_limit = fill_stop();
      pending = 1'b1;
    end else begin
      mode_written = 1'b1;
    end
  endfunction

  function automatic void write_register(logic [15:0] address, logic [31:0] value);
    int color, term;
    if (address == 16'h0000) begin
      control = value[1:0];
      mode_write();
    end else if (address == 16'h0001) begin
      width_register = value[11:0];
      mode_write();
    end else if (address == 16'h0002) begin
      height_register = value[11:0];
      mode_write();
    end else if (address >= 16'h0010 && address < 16'h0040) begin
      color = int'(address[5:4]) - 1;
      term = int'(address[2:0]);
      if (term < TERMS) begin
        if (address[3]) weight_register[color][term] = value[11:0];
        else decay_register[color][term] = value[11:0];
      end
    end else if (address >= 16'h0100 && address < 16'h01C0) begin
      table_entry[int'(address[7:6])][int'(address[5:0])] = value[27:0];
      table_written[int'(address[7:6])][int'(address[5:0])] = 1'b1;
    end
  endfunction

  function automatic bit apply_settings();
    bit next_compensate = control[0];
    int next_width = effective_width(width_register);
    int next_height = effective_height(height_register);
    bit entering = next_compensate && !compensate;
    if (next_compensate && (entering || next_width != width || next_height != height))
      zero_next = 1'b1;
    if (control[1]) begin
      zero_next = 1'b1;
      control[1] = 1'b0;
    end
    compensate = next_compensate;
    width = next_width;
    height = next_height;
    pending = 1'b0;
    mode_written = 1'b0;
    fill_limit = -1;
    fabric_next_frame_words = width / 4 * height;
    if (compensate) credits_allowed = 1'b1;
    return entering;
  endfunction

  function automatic void end_packet();
    packet_left = 0;
    if (mode_written && !compensate)
      if (apply_settings()) settling = 1'b1;
  endfunction

  // expectations

  function automatic void expect_output(bit sof, bit eol, logic [119:0] data, logic [119:0] source = '0,
                                       int fill_index = -1);
    int slot = expect_out_write & (QUEUE - 1);
    expect_out[slot] = {sof, eol, data};
    expect_out_input[slot] = source;
    expect_out_fill[slot] = fill_index;
    expect_out_stale[slot] = stale_result;
    expect_out_frame[slot] = frame_count;
    expect_out_line[slot] = in_frame ? line : -1;
    expect_out_position[slot] = position;
    expect_out_write++;
  endfunction

  function automatic void expect_drain(logic [127:0] word, logic [3:0] keep, int fill_index,
                                       bit sof, int word_position);
    int slot = expect_drain_write & (QUEUE - 1);
    expect_drain_word[slot] = word;
    expect_drain_keep[slot] = keep;
    expect_drain_fill[slot] = fill_index;
    expect_drain_sof[slot] = sof;
    expect_drain_line[slot] = line_id;
    expect_drain_frame[slot] = frame_count;
    expect_drain_position[slot] = line * 65536 + word_position;
    expect_drain_optional[slot] = 1'b0;
    expect_drain_write++;
    drain_expected_since_reset++;
  endfunction

  // frames

  function automatic void early_frame_start();
    if (!frame_compensated) return;
    if (pending) scenario_error("early frame start while a settings change is pending");
    out_of_step = 1'b1;
    if (position > 0 && line == 0) fill_read++;
    // The interrupted line stays queued as optional: the words that the drain
    // had sent before the frame start leave, how many depends on the timing.
    if (position > 0)
      for (int index = expect_drain_write - 1;
           index >= expect_drain_read && expect_drain_line[index & (QUEUE - 1)] == line_id; index--) begin
        expect_drain_optional[index & (QUEUE - 1)] = 1'b1;
        optional_pending++;
        drain_expected_since_reset--;
      end
    line_id++;
  endfunction

  // waits for the deciding fill word
  function automatic bit frame_start(longint when);
    bit early = in_frame && line < frame_height;
    bit resume = 1'b0;
    int found = -1;
    string kind;

    if (packet_left != 0) end_packet();
    if (!early && compensate && !out_of_step && fill_read >= fill_log_write) return 1'b0;

    if (early) begin
      early_frame_start();
    end else if (compensate && out_of_step) begin
      for (int index = fill_read; index < fill_log_write && found < 0; index++)
        if (fill_log_sof[index & (QUEUE - 1)]) found = index;
      if (found >= 0) begin
        if (fill_log_cycle[found & (QUEUE - 1)] + longint'(STEP_MARGIN) <= when) begin
          fill_read = found;
          out_of_step = 1'b0;
          resume = 1'b1;
        end else if (fill_log_cycle[found & (QUEUE - 1)] < when) begin
          scenario_error("frame start too close to the fill word that brings the fill back in step");
        end
      end
    end else if (compensate) begin
      if (fill_log_sof[fill_read & (QUEUE - 1)]) begin
        resume = 1'b1;
      end else if (fill_log_cycle[fill_read & (QUEUE - 1)] + longint'(STEP_MARGIN) <= when) begin
        out_of_step = 1'b1;
        fill_read++;
      end else begin
        scenario_error("fill word out of step too close to a frame start");
      end
    end

    frame_count++;
    frame_decay = decay_register;
    frame_weight = weight_register;
    settling = 1'b0;
    frame_compensated = compensate && resume;
    frame_zero = 1'b0;
    if (frame_compensated) begin
      frame_zero = zero_next;
      zero_next = 1'b0;
      compensated_frames++;
      if (frame_zero) zero_frames++;
    end else begin
      bypass_frames++;
    end
    frame_width = width;
    frame_height = height;
    in_frame = 1'b1;
    line = 0;
    position = 0;
    if (frame_zero) kind = "compensated from zero state";
    else if (frame_compensated) kind = "compensated";
    else if (compensate) kind = "not compensated, fill out of step";
    else kind = "bypass";
    $display("FRAME %0d at cycle %0d: W %0d, H %0d, %s", frame_count, when, frame_width, frame_height, kind);
    return 1'b1;
  endfunction

  function automatic void blanking(bit eol, logic [119:0] data);
    if (packet_left != 0) begin
      write_register(packet_address, data[31:0]);
      packet_address++;
      packet_left--;
      if (packet_left == 0) end_packet();
    end else if (data[119:96] == SIGNATURE) begin
      packet_left = int'(data[95:88]);
      packet_address = data[87:72];
      if (packet_left == 0) end_packet();
    end else begin
      expect_output(1'b0, eol, data);
    end
  endfunction

  function automatic void finish_group(int group);
    for (int lane = 0; lane < 4; lane++)
      if (4 * group + lane < 960) slot_word[stream_line % 2][4 * group + lane] = group_word[lane];
    for (int lane = 0; lane < 4; lane++)
      expect_drain(group_word[lane], ~group_have, fill_read + 4 * group + lane,
                   line == 0 && group == 0 && lane == 0, 4 * group + lane);
    group_have = '0;
  endfunction

  // waits for its state words
  function automatic bit active_transfer(bit sof, bit eol, logic [119:0] data);
    int words = frame_width / 4;
    int group = position / 4;
    int member = position % 4;
    bit compensated = frame_compensated && position < words;
    logic [119:0] result = data;
    logic [127:0] word;
    logic [29:0] pixel;
    logic [31:0] slice;
    int index;

    if (compensated && fill_read + 4 * group + 3 >= fill_log_write) return 1'b0;

    if (compensated) begin
      if (member == 0) group_have = '0;
      for (int lane = 0; lane < 4; lane++) begin
        index = fill_read + 4 * group + lane;
        word = fill_log_data[index & (QUEUE - 1)];
        if (fill_log_sof[index & (QUEUE - 1)] != (line == 0 && group == 0 && lane == 0))
          scenario_error($sformatf("fill word %0d has fill_sof %0d where the frame expects otherwise",
                                   index, fill_log_sof[index & (QUEUE - 1)]));
        compensate_pixel(data[30 * lane +: 30], slot_word[stream_line % 2][4 * group + lane][32 * member +: 32],
                         1'b0, position, pixel, slice);
        stale_result[30 * lane +: 30] = pixel;
        compensate_pixel(data[30 * lane +: 30], word[32 * member +: 32], frame_zero, position,
                         pixel, slice);
        result[30 * lane +: 30] = pixel;
        group_word[lane][32 * member +: 32] = slice;
      end
      group_have[member] = 1'b1;
      if (member == 3 || eol) finish_group(group);
    end

    expect_output(sof, eol, result, data, compensated ? fill_read + 4 * group : -1);

    if (eol) begin
      if (frame_compensated) begin
        for (int rest = (position < words ? group + 1 : words / 4); rest < words / 4; rest++) begin
          group_have = '0;
          finish_group(rest);
        end
        fill_read += words;
        stream_line++;
      end
      line_id++;
      line++;
      position = 0;
      if (line == frame_height) begin
        in_frame = 1'b0;
        if (pending && (!frame_compensated || fill_read >= fill_limit)) begin
          void'(apply_settings());
          settling = 1'b1;
        end
      end
    end else begin
      position++;
    end
    return 1'b1;
  endfunction

  function automatic bit model_transfer(int index);
    int slot = index & (QUEUE - 1);
    if (taken_sof[slot] && !start_done) begin
      if (!frame_start(taken_cycle[slot])) return 1'b0;
      start_done = 1'b1;
    end
    if (!taken_sof[slot] && !in_frame) begin
      blanking(taken_eol[slot], taken_data[slot]);
      return 1'b1;
    end
    if (!active_transfer(taken_sof[slot], taken_eol[slot], taken_data[slot])) return 1'b0;
    start_done = 1'b0;
    return 1'b1;
  endfunction

  function automatic void model_run();
    while (taken_read != taken_write) begin
      if (!model_transfer(taken_read)) break;
      taken_read++;
    end
  endfunction

  // scoreboard

  function automatic string where_out(int slot);
    return $sformatf("frame %0d line %0d transfer %0d", expect_out_frame[slot], expect_out_line[slot],
                     expect_out_position[slot]);
  endfunction

  // likely cause of a mismatch
  function automatic void explain_output(int slot);
    logic [29:0] pixel;
    logic [31:0] unused;
    logic [127:0] word;
    string verdict;
    for (int lane = 0; lane < 4; lane++) begin
      word = fill_log_data[(expect_out_fill[slot] + lane) & (QUEUE - 1)];
      verdict = "matches neither zero state nor the slot's previous line";
      if (pix_out_data[30 * lane +: 30] === expect_out[slot][30 * lane +: 30]) begin
        verdict = "as expected";
      end else begin
        compensate_pixel(expect_out_input[slot][30 * lane +: 30], 32'h0, 1'b1, expect_out_position[slot], pixel, unused);
        if (pixel === pix_out_data[30 * lane +: 30]) verdict = "matches zero state";
        if (expect_out_stale[slot][30 * lane +: 30] === pix_out_data[30 * lane +: 30])
          verdict = "matches the state of the line two before in the same slot (read before the fill)";
      end
      $display("DETAIL lane %0d: input %h, state word %0d %h: %s", lane, expect_out_input[slot][30 * lane +: 30],
               expect_out_fill[slot] + lane, word, verdict);
    end
  endfunction

  function automatic void check_output();
    logic [121:0] actual = {pix_out_sof, pix_out_eol, pix_out_data};
    int slot = expect_out_read & (QUEUE - 1);
    outputs_total++;
    if (expect_out_read == expect_out_write) begin
      if (taken_read != taken_write) begin
        early_outputs++;
        if (early_outputs == 1)
          fail($sformatf("output transfer sof %0b eol %0b data %h before the state word it needs (fill word %0d) was sent",
                         pix_out_sof, pix_out_eol, pix_out_data, fill_read + 4 * (position / 4) + 3));
      end else begin
        fail($sformatf("unexpected output transfer sof %0b eol %0b data %h", pix_out_sof, pix_out_eol,
                       pix_out_data));
      end
    end else begin
      if (actual !== expect_out[slot]) begin
        fail($sformatf("output %0d (%s): got sof %0b eol %0b data %h, expected sof %0b eol %0b data %h",
                       expect_out_read, where_out(slot), pix_out_sof, pix_out_eol, pix_out_data,
                       expect_out[slot][121], expect_out[slot][120], expect_out[slot][119:0]));
        if (errors <= 3 && expect_out_fill[slot] >= 0) explain_output(slot);
      end
      expect_out_read++;
    end
    if (case_active) begin
      if (case_out_read >= case_out_count)
        fail("output transfer beyond the end of the case's expected output");
      else if ({2'b00, actual} !== case_out[case_out_read])
        fail($sformatf("case %s output %0d: got %h, file %h", case_name, case_out_read, {2'b00, actual},
                       case_out[case_out_read]));
      case_out_read++;
    end
  endfunction

  function automatic logic [127:0] expected_drain(int slot);
    logic [127:0] expected = expect_drain_word[slot];
    logic [127:0] kept;
    int index = expect_drain_fill[slot];
    if (expect_drain_keep[slot] != 4'b0000) begin
      if (index >= fill_log_write) fail($sformatf("drained word %0d leaves before its fill word", expect_drain_read));
      kept = fill_log_data[index & (QUEUE - 1)];
      for (int member = 0; member < 4; member++)
        if (expect_drain_keep[slot][member]) begin
          expected[32 * member +: 32] = kept[32 * member +: 32];
          if (expect_drain_keep[slot] != 4'b1111) expected[32 * member + 30 +: 2] = 2'b00;
        end
    end
    return expected;
  endfunction

  function automatic void check_drain();
    int slot;
    logic [127:0] expected;
    drain_words_total++;
    // the first word that differs from the optional prefix ends it
    while (expect_drain_read != expect_drain_write && expect_drain_optional[expect_drain_read & (QUEUE - 1)]) begin
      slot = expect_drain_read & (QUEUE - 1);
      expect_drain_read++;
      optional_pending--;
      if (drain_data === expected_drain(slot) && drain_sof === expect_drain_sof[slot]) begin
        optional_drained++;
        return;
      end
      while (expect_drain_read != expect_drain_write && expect_drain_optional[expect_drain_read & (QUEUE - 1)]) begin
        expect_drain_read++;
        optional_pending--;
      end
    end
    slot = expect_drain_read & (QUEUE - 1);
    if (expect_drain_read == expect_drain_write) begin
      fail($sformatf("unexpected drained word sof %0b data %h", drain_sof, drain_data));
    end else begin
      expected = expected_drain(slot);
      if (drain_data !== expected || drain_sof !== expect_drain_sof[slot])
        fail($sformatf("drained word %0d (frame %0d line %0d word %0d): got sof %0b %h, expected sof %0b %h",
                       expect_drain_read, expect_drain_frame[slot], expect_drain_position[slot] / 65536,
                       expect_drain_position[slot] % 65536, drain_sof, drain_data,
                       expect_drain_sof[slot], expected));
      expect_drain_read++;
    end
    if (case_active) begin
      if (case_drain_read >= case_drain_count)
        fail("drained word beyond the end of the case's expected drain");
      else if ({3'b000, drain_sof, drain_data} !== case_drain[case_drain_read])
        fail($sformatf("case %s drain %0d: got %h, file %h", case_name, case_drain_read,
                       {3'b000, drain_sof, drain_data}, case_drain[case_drain_read]));
      case_drain_read++;
    end
  endfunction

  // ports around reset
  function automatic void check_reset_ports();
    if (pix_in_ready !== 1'b0) fail("pix_in_ready is not low during reset");
    if (pix_out_valid !== 1'b0) fail("pix_out_valid is not low during reset");
    if (pix_out_sof !== 1'b0 || pix_out_eol !== 1'b0) fail("pix_out_sof or pix_out_eol is not low during reset");
    if (drain_sof !== 1'b0) fail("drain_sof is not low during reset");
    if (fill_credit !== 1'b0) fail("fill_credit is not low during reset");
    if (drain_valid !== 1'b0) fail("drain_valid is not low during reset");
  endfunction

  function automatic void check_after_reset();
    longint since = cycle - start_edge;
    if ($isunknown({pix_in_ready, pix_out_valid, fill_credit, drain_valid}))
      fail("a handshake output is unknown after reset");
    if (since < longint'(READY_AFTER_RESET) && fill_credit !== 1'b0)
      fail($sformatf("fill_credit high at edge S+%0d", since));
    if (since < longint'(READY_AFTER_RESET) && pix_in_ready !== 1'b0)
      fail($sformatf("pix_in_ready high at edge S+%0d", since));
    if (pix_out_valid === 1'b1) offered_since_reset = 1'b1;
    if (drain_valid === 1'b1) drained_since_reset = 1'b1;
    if (!offered_since_reset && (pix_out_sof !== 1'b0 || pix_out_eol !== 1'b0))
      fail("pix_out_sof or pix_out_eol high before the first output transfer after reset");
    if (!drained_since_reset && drain_sof !== 1'b0)
      fail("drain_sof high before the first drained word after reset");
    if (pix_in_ready === 1'b1 && ready_edge < 0) begin
      ready_edge = since;
      $display("CHECK reset %0d: pix_in_ready first high at edge S+%0d", resets, since);
    end
    if (since == longint'(READY_AFTER_RESET) && pix_in_ready !== 1'b1)
      fail("pix_in_ready is not high at edge S+9 in bypass");
    if (!taken_since_reset && pix_out_valid !== 1'b0)
      fail("pix_out_valid high before any transfer was taken after reset");
    if (!credits_allowed && fill_credit === 1'b1)
      fail("fill_credit pulse while the engine has not been compensating since reset");
  endfunction

  function automatic void note_answer(longint latency, inout longint least, inout longint most);
    if (least < 0 || latency < least) least = latency;
    if (latency > most) most = latency;
  endfunction

  // fabric counts and checks
  function automatic void fabric_sample();
    if (fill_valid === 1'b1) begin
      if (fill_check_words >= fill_check_pulses) fail("fill word sent without a credit held by the fabric");
      else note_answer(cycle - fill_credit_cycle[fill_check_words % ANSWER_QUEUE], fill_answer_least, fill_answer_most);
      fill_check_words++;
    end
    if (fill_credit === 1'b1) begin
      if (first_credit_edge < 0) begin
        first_credit_edge = cycle - start_edge;
        $display("CHECK reset %0d: first fill credit at edge S+%0d", resets, first_credit_edge);
      end
      fill_credit_cycle[fill_check_pulses % ANSWER_QUEUE] = cycle;
      fill_check_pulses++;
      fill_held++;
      if (fill_limit >= 0 && fill_log_write + fill_held > fill_limit)
        fail($sformatf("fill credit for word %0d beyond the last line of frame %0d, which runs with the old settings",
                       fill_log_write + fill_held - 1, frame_count + (in_frame ? 0 : 1)));
      if (fill_held > FILL_FIFO_WORDS)
        fail($sformatf("the fabric holds %0d fill credits, more than the fill FIFO", fill_held));
    end
    if (drain_valid === 1'b1) begin
      if (drain_granted - drain_received < 1) fail("drain word sent without a drain credit held by the engine");
      drain_received++;
      drained_cycle[drain_answer_write % ANSWER_QUEUE] = cycle;
      drain_answer_write++;
      if (drain_sof === 1'b1) drain_position = 0;
      if (drain_position < MEMORY_WORDS) fabric_memory[drain_position] = drain_data;
      drain_position++;
      check_drain();
    end
    if (drain_credit === 1'b1) begin
      drain_granted++;
      if (drain_initial > 0) drain_initial--;
      else if (drain_answer_read != drain_answer_write) begin
        note_answer(cycle - drained_cycle[drain_answer_read % ANSWER_QUEUE], drain_answer_least, drain_answer_most);
        drain_answer_read++;
      end
      else fail("the fabric model granted a drain credit that no drained word had freed");
    end
    if (drain_granted - drain_received > DRAIN_CREDITS)
      fail("more than 16 drain credits outstanding");
  endfunction

  // scaler handshake
  function automatic void scaler_sample(bit keep);
    int slot = scaler_read & (QUEUE - 1);
    int tag;
    if (pix_in_valid !== 1'b1) begin
      idle_run++;
      return;
    end
    tag = scaler_tag[slot];
    if (tag >= 0) line_offered[tag % LINE_TAGS]++;
    if (pix_in_ready !== 1'b1) return;
    if (keep && first_taken_edge < 0) begin
      first_taken_edge = cycle - start_edge;
      $display("CHECK reset %0d: first transfer taken at edge S+%0d", resets, first_taken_edge);
    end
    if (tag >= 0) line_taken[tag % LINE_TAGS]++;
    if (scaler_mark[slot] > 0) mark_cycle[scaler_mark[slot]] = cycle;
    if (keep) begin
      taken_data[taken_write & (QUEUE - 1)] = pix_in_data;
      taken_sof[taken_write & (QUEUE - 1)] = pix_in_sof;
      taken_eol[taken_write & (QUEUE - 1)] = pix_in_eol;
      taken_cycle[taken_write & (QUEUE - 1)] = cycle;
      taken_write++;
      taken_total++;
      taken_since_reset = 1'b1;
    end
    scaler_read++;
    idle_run = 0;
  endfunction

  function automatic void output_sample();
    if (out_hold) begin
      if (pix_out_valid !== 1'b1)
        fail("pix_out_valid fell while the transfer was not taken");
      else if ({pix_out_sof, pix_out_eol, pix_out_data} !== out_held)
        fail("pix_out data or flags changed while the transfer was not taken");
    end
    out_hold = (pix_out_valid === 1'b1) && (pix_out_ready !== 1'b1) && (rst_n === 1'b1);
    out_held = {pix_out_sof, pix_out_eol, pix_out_data};
    if (pix_out_valid === 1'b1 && pix_out_ready === 1'b1) check_output();
  endfunction

  // driver values for the next cycle
  logic next_in_valid;
  logic [119:0] next_in_data;
  logic next_in_sof;
  logic next_in_eol;
  logic next_out_ready;
  logic next_fill_valid;
  logic [127:0] next_fill_data;
  logic next_fill_sof;
  logic next_drain_credit;
  bit drive_fabric;

  function automatic bit paused(int percent, longint from, longint to);
    return (cycle >= from && cycle < to) || (percent > 0 && chance(percent));
  endfunction

  function automatic void plan_drivers();
    int slot = scaler_read & (QUEUE - 1);
    bit fill_due;
    bit drain_due;

    // scaler
    if (scaler_read != scaler_write && idle_run >= scaler_gap[slot]) begin
      next_in_valid = 1'b1;
      next_in_data = scaler_data[slot];
      next_in_sof = scaler_sof[slot];
      next_in_eol = scaler_eol[slot];
    end else begin
      next_in_valid = 1'b0;
      next_in_data = idle_garbage ? random_wide() : pix_in_data;
      next_in_sof = idle_garbage ? 1'(random32()) : 1'b0;
      next_in_eol = idle_garbage ? 1'(random32() >> 1) : 1'b0;
    end

    // timing controller
    case (ready_mode)
      1: next_out_ready = chance(ready_percent);
      2: begin
        ready_phase = (ready_phase + 1) % (ready_on + ready_off);
        next_out_ready = ready_phase < ready_on;
      end
      3: next_out_ready = 1'b0;
      default: next_out_ready = 1'b1;
    endcase

    // fabric
    drive_fabric = !in_reset || !reset_garbage;
    next_fill_valid = 1'b0;
    next_fill_data = idle_garbage ? random_word() : fill_data;
    next_fill_sof = idle_garbage ? 1'(random32()) : 1'b0;
    next_drain_credit = 1'b0;
    if (in_reset) begin
      next_fill_sof = 1'b0;
      return;
    end

    // Each answer is planned one edge ahead, so a latency of N puts it exactly N
    // edges after the credit or word that it answers.
    fill_due = fill_held > 0 &&
               fill_credit_cycle[(fill_check_pulses - fill_held) % ANSWER_QUEUE] + longint'(fabric_latency) <= cycle + 1;
    drain_due = drain_initial > 0 ||
                (drain_answer_read != drain_answer_write &&
                 drained_cycle[drain_answer_read % ANSWER_QUEUE] + longint'(fabric_latency) <= cycle + 1);

    if (fill_due && fill_budget != 0 && !paused(fill_pause_percent, fill_pause_from, fill_pause_to) &&
        !(fill_hold_frame && fabric_position == 0)) begin
      if (fabric_position == 0) fabric_frame_words = fabric_next_frame_words;
      next_fill_valid = 1'b1;
      next_fill_data = fabric_memory[fabric_position % MEMORY_WORDS];
      next_fill_sof = (fabric_position == 0) && !fill_drop_sof;
      if (fabric_position >= MEMORY_WORDS) scenario_error("frame larger than the fabric memory");
      if (next_fill_sof) fill_sof_sent++;
      fill_log_data[fill_log_write & (QUEUE - 1)] = next_fill_data;
      fill_log_sof[fill_log_write & (QUEUE - 1)] = next_fill_sof;
      fill_log_cycle[fill_log_write & (QUEUE - 1)] = cycle + 1;
      fill_log_write++;
      fill_words_total++;
      fill_held--;
      if (fill_budget > 0) fill_budget--;
      fabric_position++;
      if (fabric_position >= fabric_frame_words) fabric_position = 0;
    end

    if (drain_due && !paused(drain_pause_percent, drain_pause_from, drain_pause_to) &&
        (!drain_exact || drain_granted < drain_expected_since_reset))
      next_drain_credit = 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edge = cycle;
        resets++;
        if (reset_seen) begin
          model_run();
          output_sample();
          if (drain_valid === 1'b1) check_drain();
          $display("CHECK reset %0d at edge R (cycle %0d): input transfer taken %0d, output transfer taken %0d, drained word sent %0d",
                   resets, cycle, pix_in_valid === 1'b1 && pix_in_ready === 1'b1,
                   pix_out_valid === 1'b1 && pix_out_ready === 1'b1, drain_valid === 1'b1);
          $display("CHECK reset %0d at edge R: output offered %0d, fill word sent %0d, fabric drops %0d fill credits and %0d drain credits",
                   resets, pix_out_valid === 1'b1, fill_valid === 1'b1, fill_held, drain_granted - drain_received);
        end
        scaler_sample(1'b0);
        model_reset();
        fabric_reset();
      end else begin
        check_reset_ports();
        if (pix_in_valid === 1'b1 && pix_in_ready === 1'b1) fail("transfer taken during reset");
        scaler_sample(1'b0);
      end
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        start_edge = cycle;
        reset_length = cycle - reset_edge;
        if (reset_length < longint'(RESET_CYCLES))
          scenario_error($sformatf("reset %0d held for %0d edges, the specification's minimum is %0d", resets, reset_length, RESET_CYCLES));
        $display("CHECK reset %0d: S - R = %0d edges", resets, reset_length);
        first_taken_edge = -1;
        first_credit_edge = -1;
        reset_seen = 1'b1;
        taken_since_reset = 1'b0;
        drained_since_reset = 1'b0;
        offered_since_reset = 1'b0;
        ready_edge = -1;
        check_reset_ports();
      end
      if (reset_seen) begin
        check_after_reset();
        scaler_sample(1'b1);
        model_run();
        output_sample();
        fabric_sample();
      end else begin
        scaler_sample(1'b0);
      end
    end

    plan_drivers();
    pix_in_valid <= next_in_valid;
    pix_in_data <= next_in_data;
    pix_in_sof <= next_in_sof;
    pix_in_eol <= next_in_eol;
    pix_out_ready <= next_out_ready;
    if (drive_fabric) begin
      fill_valid <= next_fill_valid;
      fill_data <= next_fill_data;
      fill_sof <= next_fill_sof;
      drain_credit <= next_drain_credit;
    end

    if (cycle >= watchdog) begin
      $display("ERROR cycle %0d: watchdog, the run did not finish (scaler %0d/%0d, outputs %0d/%0d, drains %0d/%0d)",
               cycle, scaler_read, scaler_write, expect_out_read, expect_out_write, expect_drain_read,
               expect_drain_write);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Test steps run at the falling edge, clear of the edge at which the ports are sampled.

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_engine(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic push(logic [119:0] data, bit sof, bit eol, int gap, int tag, int mark);
    int slot;
    while (scaler_write - scaler_read >= QUEUE - 4) @(negedge clk);
    slot = scaler_write & (QUEUE - 1);
    scaler_data[slot] = data;
    scaler_sof[slot] = sof;
    scaler_eol[slot] = eol;
    scaler_gap[slot] = gap;
    scaler_tag[slot] = tag;
    scaler_mark[slot] = mark;
    scaler_write++;
  endtask

  logic [31:0] packet_values [256];

  task automatic push_packet(logic [15:0] address, int count, int gap);
    push({SIGNATURE, 8'(count), address, 8'(random32()), random32(), random32()}, 1'b0,
         1'(random32()), gap, -1, 0);
    for (int i = 0; i < count; i++)
      push({24'(random32()), random32(), random32(), packet_values[i]}, 1'b0, 1'(random32()), 0, -1, 0);
  endtask

  task automatic write_one(logic [15:0] address, logic [31:0] value, int gap);
    packet_values[0] = value;
    push_packet(address, 1, gap);
  endtask

  task automatic set_mode(logic [31:0] control_value, int width_value, int height_value, int gap);
    packet_values[0] = control_value;
    packet_values[1] = 32'(width_value);
    packet_values[2] = 32'(height_value);
    push_packet(0, 3, gap);
  endtask

  function automatic logic [27:0] random_entry();
    logic [9:0] stress = 10'(random32());
    logic [8:0] gain = 9'(random_below(256));
    logic [8:0] offset = 9'(random_below(160) - 80);
    return {stress, gain, offset};
  endfunction

  task automatic load_tables(int gap);
    for (int i = 0; i < 192; i++) packet_values[i] = {4'(random32()), random_entry()};
    push_packet(16'h0100, 192, gap);
  endtask

  // coefficients, noise in unused slots
  task automatic load_coefficients(int gap);
    int term;
    for (int i = 0; i < 48; i++) begin
      term = i & 7;
      if (term >= TERMS) packet_values[i] = random32();
      else if ((i & 8) == 0) packet_values[i] = {20'(random32()), 12'(64 + random_below(4000))};
      else packet_values[i] = {20'(random32()), 12'(random_below(900))};
    end
    push_packet(16'h0010, 48, gap);
  endtask

  // frame shapes
  int line_length [4096];
  bit line_ends [4096];
  int line_idle [4096];
  int gap_percent = 0;
  int gap_longest = 3;
  int frames_pushed = 0;

  task automatic shape_frame(int width_value, int lines);
    for (int l = 0; l < lines; l++) begin
      line_length[l] = width_value / 4;
      line_ends[l] = 1'b1;
      line_idle[l] = -1;
    end
  endtask

  // One process generates every frame, so that the generator is compiled once
  // instead of being inlined at each call.
  int request_lines = 0;
  int request_line_gap = 0;
  int request_frame_gap = 0;
  bit request_measure = 1'b0;
  int request_mark_line = -1;
  int request_mark_position = 0;
  int request_mark = 0;
  bit request_pending = 1'b0;

  initial forever begin
    int gap;
    int tag;
    wait (request_pending);
    for (int l = 0; l < request_lines; l++) begin
      tag = -1;
      if (request_measure) begin
        tag = next_tag;
        line_offered[tag % LINE_TAGS] = 0;
        line_taken[tag % LINE_TAGS] = 0;
        line_number[tag % LINE_TAGS] = l;
        line_frame[tag % LINE_TAGS] = frames_pushed;
        next_tag++;
      end
      for (int x = 0; x < line_length[l]; x++) begin
        if (x == 0) gap = (l == 0) ? request_frame_gap : (line_idle[l] >= 0) ? line_idle[l] : request_line_gap;
        else gap = (gap_percent > 0 && chance(gap_percent)) ? 1 + random_below(gap_longest) : 0;
        push(random_transfer(), l == 0 && x == 0, line_ends[l] && x == line_length[l] - 1, gap, tag,
             (l == request_mark_line && x == request_mark_position) ? request_mark : 0);
      end
    end
    frames_pushed++;
    request_pending = 1'b0;
  end

  task automatic push_lines(int lines, int line_gap, int frame_gap, bit measure,
                            int mark_line = -1, int mark_position = 0, int mark = 0);
    request_lines = lines;
    request_line_gap = line_gap;
    request_frame_gap = frame_gap;
    request_measure = measure;
    request_mark_line = mark_line;
    request_mark_position = mark_position;
    request_mark = mark;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic push_frame(int width_value, int lines, int line_gap, int frame_gap, bit measure);
    shape_frame(width_value, lines);
    push_lines(lines, line_gap, frame_gap, measure);
  endtask

  task automatic push_blanking(int count);
    logic [119:0] data;
    for (int i = 0; i < count; i++) begin
      data = random_wide();
      if (data[119:96] == SIGNATURE) data[100] = ~data[100];
      push(data, 1'b0, 1'(random32()), random_below(3), -1, 0);
    end
  endtask

  task automatic wait_scaler();
    while (scaler_read != scaler_write) @(negedge clk);
  endtask

  // wait for all traffic to settle
  task automatic wait_quiet(string what);
    longint still = cycle;
    longint progress = 0;
    longint seen;
    while (!(scaler_read == scaler_write && taken_read == taken_write &&
             expect_out_read == expect_out_write && expect_drain_write - expect_drain_read == optional_pending)) begin
      @(negedge clk);
      seen = longint'(scaler_read) + longint'(expect_out_read) + longint'(expect_drain_read) + longint'(taken_read);
      if (seen != progress) begin
        progress = seen;
        still = cycle;
      end
      if (cycle - still > 20000) begin
        fail($sformatf("%s: stalled (scaler %0d/%0d, model %0d/%0d, outputs %0d/%0d, drains %0d/%0d)",
                       what, scaler_read, scaler_write, taken_read, taken_write, expect_out_read,
                       expect_out_write, expect_drain_read, expect_drain_write));
        $display("STALL fill: %0d words sent, %0d credits held, word %0d of a %0d-word frame, model needs word %0d",
                 fill_log_write, fill_held, fabric_position, fabric_frame_words, fill_read);
        $display("STALL drain: %0d credits granted, %0d words received, %0d credits still to grant; pix_in_ready %b, pix_out_valid %b",
                 drain_granted, drain_received, drain_initial + drain_answer_write - drain_answer_read, pix_in_ready,
                 pix_out_valid);
        return;
      end
    end
  endtask

  // next fill_sof, then the margin
  task automatic wait_fill_frame(int count, string what);
    longint start = cycle;
    while (fill_sof_sent <= count) begin
      @(negedge clk);
      if (cycle - start > 60000) begin
        fail($sformatf("%s: the fill did not reach the next fill_sof", what));
        return;
      end
    end
    wait_cycles(STEP_MARGIN + 20);
  endtask

  function automatic real line_rate(int tag);
    int slot = tag % LINE_TAGS;
    return (line_offered[slot] == 0) ? 0.0 : 4.0 * line_taken[slot] / line_offered[slot];
  endfunction

  // rate over lines 1 and up
  function automatic real measured_rate(int first_tag, int last_tag);
    longint offered = 0;
    longint taken = 0;
    for (int tag = first_tag; tag < last_tag; tag++)
      if (line_number[tag % LINE_TAGS] > 0) begin
        offered += longint'(line_offered[tag % LINE_TAGS]);
        taken += longint'(line_taken[tag % LINE_TAGS]);
      end
    return (offered == 0) ? 0.0 : 4.0 * taken / offered;
  endfunction

  task automatic close_case();
    if (!case_active) return;
    if (case_out_read != case_out_count)
      fail($sformatf("case %s: %0d of %0d output transfers seen", case_name, case_out_read, case_out_count));
    if (case_drain_read != case_drain_count)
      fail($sformatf("case %s: %0d of %0d drained words seen", case_name, case_drain_read, case_drain_count));
    $display("CASE %s: %0d output transfers and %0d drained words compared with the case files", case_name,
             case_out_read, case_drain_read);
    case_active = 1'b0;
  endtask

  task automatic finish_run();
    wait_quiet("end of run");
    wait_cycles(400);
    if (expect_out_read != expect_out_write)
      fail($sformatf("%0d expected output transfers never came", expect_out_write - expect_out_read));
    if (expect_drain_write - expect_drain_read != optional_pending)
      fail($sformatf("%0d expected drained words never came",
                     expect_drain_write - expect_drain_read - optional_pending));
    close_case();
    if (optional_drained > 0)
      $display("CHECK %0d words of interrupted lines were drained before the frame start", optional_drained);
    if (early_outputs > 1)
      fail($sformatf("%0d output transfers in all left before their state words were sent", early_outputs));
    $display("SUMMARY %s: %0d transfers taken, %0d output, %0d fill words, %0d drained words",
             test_name, taken_total, outputs_total, fill_words_total, drain_words_total);
    $display("SUMMARY %s: %0d frames compensated (%0d from zero state), %0d not compensated, %0d resets",
             test_name, compensated_frames, zero_frames, bypass_frames, resets);
    $display("SUMMARY %s: fabric answered fill credits after %0d to %0d cycles and drained words after %0d to %0d, pauses included",
             test_name, fill_answer_least, fill_answer_most, drain_answer_least, drain_answer_most);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // runs

  task automatic expect_frames(int compensated, int zero, int uncompensated);
    if (compensated_frames != compensated || zero_frames != zero || bypass_frames != uncompensated)
      scenario_error($sformatf("the run took %0d compensated frames (%0d from zero) and %0d others, planned %0d (%0d) and %0d",
                               compensated_frames, zero_frames, bypass_frames, compensated, zero, uncompensated));
  endtask

  task automatic configure(int width_value, int height_value);
    load_tables(4);
    load_coefficients(2);
    set_mode(32'd1, width_value, height_value, 2);
  endtask

  task automatic print_rates(int first_tag, int last_tag, string label);
    for (int tag = first_tag; tag < last_tag; tag++)
      $display("RATE %s frame %0d line %0d: %0.4f pixels per offered cycle (%0d transfers in %0d offered cycles)",
               label, line_frame[tag % LINE_TAGS], line_number[tag % LINE_TAGS], line_rate(tag),
               line_taken[tag % LINE_TAGS], line_offered[tag % LINE_TAGS]);
  endtask

  task automatic load_case(string name);
    int words;
    for (int i = 0; i < CASE_ENTRIES; i++) begin
      case_in[i] = '1;
      case_out[i] = '1;
      case_drain[i] = '1;
    end
    for (int i = 0; i < 8; i++) case_param[i] = '0;
    $readmemh({case_folder, "/", name, ".param.hex"}, case_param);
    $readmemh({case_folder, "/", name, ".in.hex"}, case_in);
    $readmemh({case_folder, "/", name, ".out.hex"}, case_out);
    $readmemh({case_folder, "/", name, ".drain.hex"}, case_drain);
    if (case_param[0] == 0 || case_param[5] == 0)
      fail($sformatf("case %s: no parameters in %s/%s.param.hex", name, case_folder, name));
    words = int'(case_param[0]) / 4 * int'(case_param[1]);
    if (words > MEMORY_WORDS) begin
      fail($sformatf("case %s: a frame of %0d words is larger than the fabric memory", name, words));
      words = MEMORY_WORDS;
    end
    for (int i = 0; i < MEMORY_WORDS; i++) case_memory[i] = '1;
    $readmemh({case_folder, "/", name, ".mem.hex"}, case_memory);
    for (int i = 0; i < words; i++) fabric_memory[i] = case_memory[i];
    case_out_count = 0;
    while (case_out_count < CASE_ENTRIES && case_out[case_out_count][123:122] == 2'b00) case_out_count++;
    case_drain_count = 0;
    while (case_drain_count < CASE_ENTRIES && case_drain[case_drain_count][131:129] == 3'b000) case_drain_count++;
    if (int'(case_param[5]) != TERMS)
      fail($sformatf("case %s was written for TIME_CONSTANTS %0d, the design has %0d", name, case_param[5], TERMS));
    case_name = name;
    case_active = 1'b1;
    $display("CASE %s: W %0d, H %0d, %0d frames, %0d and %0d idle cycles, %0d outputs and %0d drained words expected",
             name, case_param[0], case_param[1], case_param[2], case_param[3], case_param[4], case_out_count,
             case_drain_count);
  endtask

  // case transfers with idle cycles
  task automatic push_case(int first_frame_gap, int line_gap, bit measure);
    int count = 0;
    int line_in_frame = 0;
    bit framing = 1'b0;
    bit previous_eol = 1'b0;
    int lines = int'(case_param[1]);
    int tag = -1;
    int gap;
    int frames = 0;
    while (count < CASE_ENTRIES && case_in[count][123:122] == 2'b00) count++;
    for (int i = 0; i < count; i++) begin
      if (case_in[i][121]) begin
        framing = 1'b1;
        line_in_frame = 0;
        gap = (frames == 0) ? first_frame_gap : int'(case_param[4]);
        frames++;
      end else begin
        gap = previous_eol ? line_gap : 0;
      end
      if (measure && framing && (case_in[i][121] || previous_eol)) begin
        tag = next_tag;
        line_offered[tag % LINE_TAGS] = 0;
        line_taken[tag % LINE_TAGS] = 0;
        line_number[tag % LINE_TAGS] = line_in_frame;
        line_frame[tag % LINE_TAGS] = frames - 1;
        next_tag++;
      end
      push(case_in[i][119:0], case_in[i][121], case_in[i][120], gap, (measure && framing) ? tag : -1,
           (case_in[i][121] && frames == 1) ? 4 : 0);
      previous_eol = case_in[i][120];
      if (framing && case_in[i][120]) begin
        line_in_frame++;
        if (line_in_frame == lines) framing = 1'b0;
      end
    end
    $display("CASE %s: %0d input transfers in %0d frames", case_name, count, frames);
  endtask

  // the rate is specified only for a fabric that answers within the bound
  function automatic void judge_rate(real rate, string what);
    if (fabric_latency > FABRIC_LATENCY_BOUND)
      $display("CHECK %s %0.4f not judged: the fabric answers after %0d cycles, beyond the specification's %0d",
               what, rate, fabric_latency, FABRIC_LATENCY_BOUND);
    else if (rate < 4.0)
      fail($sformatf("%s %0.4f pixels per offered cycle with the fabric answering after %0d cycles, the specification asks for 4",
                     what, rate, fabric_latency));
  endfunction

  task automatic run_workload();
    int first;
    real rate;
    $display("RUN workload: case workload (W 3840, H 8, five frames, compensation on, tables and coefficients loaded by packets)");
    $display("RUN workload: at 20 idle cycles a line; outputs and drained words against the model and the case files;");
    $display("RUN workload: FIGURE pixels_per_offered_cycle over lines 1 and up of every frame");
    watchdog = 150000;
    idle_garbage = 1'b0;
    reset_engine(40);
    first = next_tag;
    load_case("workload");
    push_case(2100, 20, 1'b1);
    while (mark_cycle[4] == 0) @(negedge clk);
    $display("FIGURE frames_start_ns %0.1f", $realtime);
    wait_quiet("workload");
    $display("FIGURE frames_end_ns %0.1f", $realtime);
    print_rates(first, next_tag, "workload");
    rate = measured_rate(first, next_tag);
    $display("FIGURE pixels_per_offered_cycle %0.4f", rate);
    judge_rate(rate, "sustained rate");
    finish_run();
  endtask

  task automatic run_stalls();
    int start;
    $display("RUN stalls: W 1024, H 5, four compensated frames with random input gaps, random and patterned pix_out_ready,");
    $display("RUN stalls: a fabric slower than the specification's 8 cycles, random fill and drain pauses and long pause");
    $display("RUN stalls: windows, one of them from 16 drain credits held at once; values, flags and order of every output");
    $display("RUN stalls: and drained word, the rate not judged");
    watchdog = 200000;
    reset_engine(40);
    configure(1024, 5);
    gap_percent = 20;
    ready_mode = 1;
    ready_percent = 55;
    push_frame(1024, 5, 8, 600, 1'b0);
    wait_quiet("first frame");
    wait_cycles(fabric_latency + 20);

    // all 16 drain credits held, then none granted until 16 words have left
    if (drain_granted - drain_received != DRAIN_CREDITS)
      scenario_error($sformatf("the engine holds %0d drain credits before the pause, not 16", drain_granted - drain_received));
    start = drain_received;
    drain_pause_from = cycle;
    drain_pause_to = cycle + 600;
    fill_pause_percent = 35;
    drain_pause_percent = 40;
    push_frame(1024, 5, 4, 50, 1'b0);
    while (cycle < drain_pause_to) @(negedge clk);
    if (drain_received - start != DRAIN_CREDITS)
      scenario_error($sformatf("%0d words drained in the pause, the frame should have used all 16 credits", drain_received - start));
    else
      $display("CHECK stalls: 16 words drained on the 16 credits held, then none until the fabric granted more");
    wait_scaler();

    ready_mode = 2;
    ready_on = 3;
    ready_off = 5;
    fill_pause_percent = 0;
    drain_pause_percent = 0;
    drain_pause_from = cycle + 500;
    drain_pause_to = cycle + 900;
    push_frame(1024, 5, 4, 30, 1'b0);
    wait_scaler();

    ready_mode = 1;
    ready_percent = 30;
    fill_pause_from = cycle + 400;
    fill_pause_to = cycle + 700;
    fill_pause_percent = 20;
    drain_pause_percent = 60;
    gap_percent = 40;
    push_frame(1024, 5, 2, 0, 1'b0);
    wait_quiet("stalls");
    expect_frames(4, 1, 0);
    finish_run();
  endtask

  task automatic run_config();
    logic [119:0] data;
    logic [31:0] control_value;
    int start;
    $display("RUN config: blanking transfers pass unchanged, empty and unknown-address packets, every register with ignored bits,");
    $display("RUN config: a table packet as the first blanking transfer (writes held 32 cycles), a packet cut by pix_in_sof,");
    $display("RUN config: WIDTH 0 taken as 3840 and HEIGHT 0 as 2160 (a 2160-line bypass frame ending in a packet)");
    watchdog = 120000;
    gap_percent = 10;
    reset_engine(40);

    // blanking transfers and an empty packet
    push_blanking(5);
    data = random_wide();
    data[119:96] = SIGNATURE ^ 24'h000001;
    push(data, 1'b0, 1'b1, 1, -1, 0);
    data = random_wide();
    data[119:96] = 24'h000000;
    data[95:72] = SIGNATURE;
    push(data, 1'b0, 1'b0, 0, -1, 0);
    push_packet(16'h0001, 0, 2);
    push_blanking(2);

    // addresses that hold no register
    for (int i = 0; i < 256; i++) packet_values[i] = random32();
    push_packet(16'h0003, 13, 1);
    push_packet(16'h0040, 192, 1);
    push_packet(16'h01C0, 64, 1);
    push_packet(16'h0200, 16, 1);
    push_packet(16'hFFF0, 16, 1);

    load_tables(1);
    load_coefficients(1);
    control_value = random32();
    control_value[1:0] = 2'b01;
    set_mode(control_value, int'({20'(random32()), 12'h10F}), int'({20'(random32()), 12'h003}), 1);

    // table packet right after the frame
    shape_frame(256, 3);
    push_lines(3, 6, 600, 1'b0, 2, 63, 1);
    for (int i = 0; i < 192; i++) packet_values[i] = {4'(random32()), random_entry()};
    push({SIGNATURE, 8'd192, 16'h0100, 72'(random_wide())}, 1'b0, 1'b1, 0, -1, 0);
    for (int i = 0; i < 192; i++)
      push({24'(random32()), 64'(random_wide()), packet_values[i]}, 1'b0, 1'(random32()), 0, -1, i == 7 ? 2 : 0);
    push_frame(256, 3, 6, 40, 1'b0);

    // packet cut by a frame start
    push_blanking(3);
    for (int i = 0; i < 48; i++) packet_values[i] = {20'(random32()), 12'(random_below(4096))};
    push({SIGNATURE, 8'd48, 16'h0010, 72'(random_wide())}, 1'b0, 1'b0, 3, -1, 0);
    for (int i = 0; i < 5; i++)
      push({88'(random_wide()), packet_values[i]}, 1'b0, 1'(random32()), 0, -1, 0);
    gap_percent = 0;
    push_frame(256, 3, 6, 0, 1'b0);
    gap_percent = 10;

    // WIDTH 0 while compensating
    write_one(16'h0001, 32'h0000_0000, 4);
    push_blanking(2);
    push_frame(256, 3, 6, 40, 1'b0);
    gap_percent = 0;
    push_frame(3840, 3, 20, 60, 1'b0);
    write_one(16'h0000, 32'h0000_0000, 4);
    push_frame(3840, 3, 20, 60, 1'b0);
    push_frame(16, 3, 2, 40, 1'b0);

    // HEIGHT 0 in bypass
    set_mode(32'd0, 16, 0, 4);
    shape_frame(16, 2160);
    start = scaler_write;
    push_lines(2160, 0, 20, 1'b0);
    data = scaler_data[(start + 4 * 2159) & (QUEUE - 1)];
    data[119:96] = SIGNATURE;
    data[95:88] = 8'd1;
    scaler_data[(start + 4 * 2159) & (QUEUE - 1)] = data;
    write_one(16'h0018, 32'h0000_0123, 0);
    push_blanking(3);

    wait_quiet("config");
    if (mark_cycle[2] - mark_cycle[1] < longint'(TABLE_HOLD))
      fail($sformatf("the table packet's eighth payload was taken %0d cycles after the frame's last active transfer, writes must wait %0d",
                     mark_cycle[2] - mark_cycle[1], TABLE_HOLD));
    else
      $display("CHECK config: eighth table payload taken %0d cycles after the last active transfer",
               mark_cycle[2] - mark_cycle[1]);
    expect_frames(6, 2, 2);
    finish_run();
  endtask

  task automatic run_back_to_back();
    int first;
    real rate;
    $display("RUN back_to_back: W 3840 lines with no idle cycles between them, compensation on; values checked,");
    $display("RUN back_to_back: the rate is printed as FIGURE back_to_back_pixels_per_offered_cycle and not judged");
    watchdog = 80000;
    reset_engine(40);
    configure(3840, 4);
    first = next_tag;
    push_frame(3840, 4, 0, 2100, 1'b1);
    push_frame(3840, 4, 0, 100, 1'b1);
    wait_quiet("back_to_back");
    print_rates(first, next_tag, "back_to_back");
    rate = measured_rate(first, next_tag);
    $display("FIGURE back_to_back_pixels_per_offered_cycle %0.4f", rate);
    expect_frames(2, 1, 0);
    finish_run();
  endtask

  task automatic run_modes();
    $display("RUN modes: case modes, from random fabric memory: W 3840 to 1920 and back, H 6 to 4, leaving and re-entering");
    $display("RUN modes: compensation and CLEAR_STATE; every frame that must start from zero state is checked word by word");
    watchdog = 150000;
    reset_engine(40);
    load_case("modes");
    push_case(2100, int'(case_param[3]), 1'b0);
    wait_quiet("modes");
    finish_run();
  endtask

  task automatic run_odd_height();
    $display("RUN odd_height: H 5 at W 1920 over three frames, then H 1 over four, so that the buffer slot of a frame's");
    $display("RUN odd_height: line 0 alternates from frame to frame");
    watchdog = 80000;
    reset_engine(40);
    configure(1920, 5);
    push_frame(1920, 5, 20, 2100, 1'b0);
    push_frame(1920, 5, 20, 100, 1'b0);
    push_frame(1920, 5, 20, 100, 1'b0);
    set_mode(32'd1, 1920, 1, 4);
    push_frame(1920, 5, 20, 100, 1'b0);
    push_frame(1920, 1, 20, 100, 1'b0);
    push_frame(1920, 1, 20, 60, 1'b0);
    push_frame(1920, 1, 20, 60, 1'b0);
    wait_quiet("odd_height");
    expect_frames(7, 2, 0);
    finish_run();
  endtask

  task automatic run_edges();
    int count;
    int first;
    $display("RUN edges: case edges (H 7, lines of 3 to 1920 transfers at W 3840, a packet cut by a frame start, unlisted");
    $display("RUN edges: addresses), then at W 512: pix_in_sof after line 1 and inside line 2, and a fill word without its");
    $display("RUN edges: fill_sof; the next frame passes uncompensated, the fill discards to the next fill_sof and");
    $display("RUN edges: compensation resumes with the state as drained; pix_in_sof right behind two lines of 5 transfers,");
    $display("RUN edges: which must still drain in full, and a line of 4,100 transfers");
    watchdog = 150000;
    reset_engine(40);
    load_case("edges");
    push_case(2100, int'(case_param[3]), 1'b0);
    wait_quiet("case edges");
    wait_cycles(400);
    close_case();

    reset_engine(RESET_CYCLES);
    configure(512, 6);
    push_frame(512, 6, 12, 2100, 1'b0);
    wait_quiet("first frame at W 512");
    wait_cycles(50);

    // frame start after line 1
    count = fill_sof_sent;
    shape_frame(512, 2);
    push_lines(2, 12, 100, 1'b0);
    push_frame(512, 6, 12, 12, 1'b0);
    wait_quiet("frame after an early frame start");
    wait_fill_frame(count, "early frame start after line 1");
    push_frame(512, 6, 12, 0, 1'b0);
    wait_quiet("frame after the fill is back in step");
    wait_cycles(50);

    // frame start inside line 2
    count = fill_sof_sent;
    shape_frame(512, 3);
    line_length[2] = 51;
    line_ends[2] = 1'b0;
    push_lines(3, 12, 100, 1'b0);
    push_frame(512, 6, 12, 0, 1'b0);
    wait_quiet("frame after a frame start inside a line");
    wait_fill_frame(count, "early frame start inside line 2");

    // fill word without fill_sof
    fill_hold_frame = 1'b1;
    fill_drop_sof = 1'b1;
    push_frame(512, 6, 12, 0, 1'b0);
    wait_quiet("frame before the fill word without fill_sof");
    fill_budget = 1;
    fill_hold_frame = 1'b0;
    while (fill_budget != 0) @(negedge clk);
    fill_drop_sof = 1'b0;
    wait_cycles(STEP_MARGIN + 20);
    count = fill_sof_sent;
    first = scaler_write;
    push_frame(512, 6, 12, 0, 1'b0);
    while (scaler_read <= first) @(negedge clk);
    fill_budget = -1;
    wait_quiet("frame after the fill word without fill_sof");
    wait_fill_frame(count, "fill word without fill_sof");
    push_frame(512, 6, 12, 0, 1'b0);
    wait_quiet("frame after the fill is back in step");
    wait_cycles(50);

    // frame start right behind two short lines
    count = fill_sof_sent;
    shape_frame(512, 3);
    line_length[1] = 5;
    line_length[2] = 5;
    line_idle[1] = 40;
    line_idle[2] = 0;
    push_lines(3, 12, 100, 1'b0);
    push_frame(512, 6, 0, 0, 1'b0);
    wait_quiet("frame after two short lines");
    wait_fill_frame(count, "early frame start after two short lines");

    // line of 4,100 transfers
    shape_frame(512, 6);
    line_length[3] = 4100;
    push_lines(6, 12, 0, 1'b0);
    wait_quiet("edges");
    expect_frames(13, 2, 4);
    finish_run();
  endtask

  // Red residual sums just above a multiple of 4096, then DECAY[0][0] written alone after the other red terms.
  // From zero state with decay 256 every red term equals the stress of its bin. With stress 29 and all four
  // weights 883 the sum is 102428, 28 above 25 x 4096, so a carry lost in the weighted sum lowers the residual
  // by one, which gain 511 turns into a step of the code. CLEAR_STATE lands on the second or third frame after
  // the packet, depending on how far the fill has run ahead, so all three keep their red codes in the bin.
  task automatic residual_frames(int width_value, int lines);
    for (int i = 0; i < 12; i++) packet_values[i] = (i < 4) ? 32'd256 : (i >= 8) ? 32'd883 : random32();
    push_packet(16'h0010, 12, 4);
    write_one(16'h0100 + 16'(RESIDUAL_BIN), {4'(random32()), 10'd29, 9'd511, 9'd0}, 0);
    write_one(16'h0000, 32'd3, 0);
    red_bin = RESIDUAL_BIN;
    for (int frame = 0; frame < 3; frame++) push_frame(width_value, lines, 20, 100, 1'b0);
    red_bin = -1;
    write_one(16'h0010, 32'h0000_0fa0, 4);
    push_frame(width_value, lines, 20, 100, 1'b0);
  endtask

  task automatic run_reset();
    int first;
    $display("RUN reset: power-up reset, then a 32-cycle reset in mid-frame with a transfer offered at every edge,");
    $display("RUN reset: ports checked edge by edge (R, R+1 to S, S to S+9), noise on fill_valid and drain_credit during reset,");
    $display("RUN reset: a transfer and a drain credit at edge S, the fabric granting only the drain credits that are needed,");
    $display("RUN reset: then bypass with reset values and three bypass frames, in which pix_in_ready must stay high,");
    $display("RUN reset: tables kept, WIDTH 3840 and zero coefficients by default; then a zero-state frame whose red");
    $display("RUN reset: residual sums lie 28 above a multiple of 4096, and a frame after a lone write of DECAY[0][0]");
    watchdog = 100000;
    reset_engine(40);
    configure(1024, 4);
    push_frame(1024, 4, 8, 2100, 1'b0);
    first = scaler_write;
    push_frame(1024, 4, 0, 100, 1'b0);
    while (scaler_read < first + 256 + 128) @(negedge clk);

    reset_garbage = 1'b1;
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count < RESET_CYCLES; edge_count++) begin
      @(negedge clk);
      fill_valid = 1'(random32());
      fill_data = random_word();
      fill_sof = 1'(random32());
      drain_credit = 1'(random32());
    end
    @(negedge clk);
    rst_n = 1'b1;
    fill_valid = 1'b0;
    drain_credit = 1'b1;
    reset_garbage = 1'b0;
    drain_exact = 1'b1;
    wait_quiet("traffic after reset");

    // bypass frames, with the output taking every transfer
    write_one(16'h0002, 32'd3, 20);
    first = next_tag;
    for (int frame = 0; frame < 3; frame++) push_frame(64, 3, 20, 40 + frame, 1'b1);
    wait_quiet("bypass frames");
    for (int tag = first; tag < next_tag; tag++)
      if (line_rate(tag) < 4.0)
        fail($sformatf("pix_in_ready low in bypass: line %0d of bypass frame %0d took %0d transfers in %0d offered cycles",
                       line_number[tag % LINE_TAGS], (tag - first) / 3 + 1, line_taken[tag % LINE_TAGS], line_offered[tag % LINE_TAGS]));
    write_one(16'h0000, 32'd1, 4);
    push_frame(3840, 3, 20, 2100, 1'b0);
    load_coefficients(4);
    push_frame(3840, 3, 20, 100, 1'b0);
    residual_frames(3840, 3);
    wait_quiet("reset");
    expect_frames(8, 3, 3);
    finish_run();
  endtask

  task automatic run_pause();
    int first;
    bit settled;
    $display("RUN pause: W 3840, H 16 at 20 idle cycles a line, a 180-cycle fill pause inside line 4;");
    $display("RUN pause: the rate of every line is printed and must be 4 again from line 7 on");
    watchdog = 80000;
    idle_garbage = 1'b0;
    reset_engine(40);
    configure(3840, 16);
    first = next_tag;
    shape_frame(3840, 16);
    push_lines(16, 20, 2100, 1'b1, 4, 0, 3);
    while (mark_cycle[3] == 0) @(negedge clk);
    fill_pause_from = cycle + 300;
    fill_pause_to = cycle + 480;
    wait_quiet("pause");
    print_rates(first, next_tag, "pause");
    for (int tag = first; tag < next_tag; tag++) begin
      settled = line_number[tag % LINE_TAGS] >= 7 ||
                (line_number[tag % LINE_TAGS] >= 1 && line_number[tag % LINE_TAGS] < 4);
      if (settled) judge_rate(line_rate(tag), $sformatf("rate of line %0d", line_number[tag % LINE_TAGS]));
    end
    $display("FIGURE pause_pixels_per_offered_cycle %0.4f", measured_rate(first + 7, next_tag));
    expect_frames(1, 1, 0);
    finish_run();
  endtask

  // reset at the next edge, held for the minimum, with noise on the fabric inputs
  task automatic reset_at_next_edge(string what);
    $display("RESET %0d: %s at edge R = cycle %0d", resets + 1, what, cycle + 1);
    reset_garbage = 1'b1;
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count < RESET_CYCLES; edge_count++) begin
      @(negedge clk);
      fill_valid = 1'(random32());
      fill_data = random_word();
      fill_sof = 1'(random32());
      drain_credit = 1'(random32());
    end
    @(negedge clk);
    rst_n = 1'b1;
    fill_valid = 1'b0;
    drain_credit = 1'b1;
    reset_garbage = 1'b0;
  endtask

  // At a falling edge the ports hold what the next rising edge samples.
  bit drain_before = 1'b0;

  function automatic bit traffic_at(int interface_index, int first, int last);
    int slot = scaler_read & (QUEUE - 1);
    bit taking = pix_in_valid === 1'b1 && pix_in_ready === 1'b1;
    bit burst = drain_valid === 1'b1 && drain_before;
    drain_before = drain_valid === 1'b1;
    case (interface_index)
      0: return taking && in_frame && frame_compensated && line > 0 && !scaler_sof[slot] && !scaler_eol[slot];
      1: return pix_out_valid === 1'b1 && pix_out_ready === 1'b0 && pix_in_ready === 1'b0 && in_frame;
      2: return fill_valid === 1'b1 && fill_held > 0 && in_frame;
      3: return burst && in_frame;
      default: return taking && scaler_read >= first && scaler_read < last;
    endcase
  endfunction

  task automatic reset_in_traffic(int interface_index, string what, int first = 0, int last = 0);
    longint start = cycle;
    drain_before = 1'b0;
    while (!traffic_at(interface_index, first, last)) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        scenario_error($sformatf("no %s traffic to reset into", what));
        return;
      end
    end
    reset_at_next_edge(what);
  endtask

  task automatic restart(int width_value, int height_value);
    load_coefficients(4);
    set_mode(32'd1, width_value, height_value, 2);
  endtask

  task automatic run_reset_traffic();
    int first;
    int taken;
    logic [27:0] kept_entry;
    $display("RUN reset_traffic: five 32-cycle resets at W 256, each at an edge where one interface is busy: a pixel taken");
    $display("RUN reset_traffic: mid-line, an output held by pix_out_ready low with the input stalled, a fill word with more");
    $display("RUN reset_traffic: credits held, a drain burst, and a table packet mid-payload; ports checked edge by edge against");
    $display("RUN reset_traffic: the reset table, the fabric model dropping its credits and words at R; after each reset the");
    $display("RUN reset_traffic: engine is configured again and runs compensated frames, checked against the model");
    watchdog = 60000;
    reset_engine(40);
    configure(256, 3);
    push_frame(256, 3, 4, 300, 1'b0);
    wait_quiet("first frame");

    // pixel input
    first = scaler_write;
    push_frame(256, 3, 4, 20, 1'b0);
    while (scaler_read < first + 80) @(negedge clk);
    reset_in_traffic(0, "pixel input");
    wait_quiet("after the reset at the pixel input");

    // pixel output
    restart(256, 3);
    push_frame(256, 3, 4, 300, 1'b0);
    first = scaler_write;
    push_frame(256, 3, 4, 20, 1'b0);
    while (scaler_read < first + 30) @(negedge clk);
    ready_mode = 3;
    reset_in_traffic(1, "pixel output");
    ready_mode = 0;
    wait_quiet("after the reset at the pixel output");

    // fill
    restart(256, 3);
    push_frame(256, 3, 4, 300, 1'b0);
    first = scaler_write;
    push_frame(256, 3, 4, 20, 1'b0);
    while (scaler_read < first + 40) @(negedge clk);
    reset_in_traffic(2, "fill");
    wait_quiet("after the reset at the fill");

    // drain
    restart(256, 3);
    push_frame(256, 3, 4, 300, 1'b0);
    first = scaler_write;
    push_frame(256, 3, 4, 20, 1'b0);
    while (scaler_read < first + 100) @(negedge clk);
    reset_in_traffic(3, "drain");
    wait_quiet("after the reset at the drain");

    // configuration: the payload taken at R is discarded, its entry keeps the old value
    restart(256, 3);
    push_frame(256, 3, 4, 300, 1'b0);
    first = scaler_write + 1;
    for (int i = 0; i < 192; i++) packet_values[i] = {4'(random32()), random_entry()};
    push_packet(16'h0100, 192, 40);
    reset_in_traffic(4, "configuration", first + 20, first + 150);
    taken = scaler_read - first;
    kept_entry = table_entry[taken / 64][taken % 64];
    $display("CHECK reset_traffic: table payload %0d taken at R, TABLE[%0d][%0d] must keep %h", taken, taken / 64, taken % 64,
             kept_entry);
    // writes of the payloads taken before R may or may not have landed, so they are written again
    for (int i = 0; i < taken; i++) begin
      packet_values[i] = {4'(random32()), random_entry()};
      table_written[i / 64][i % 64] = 1'b0;
    end
    push_packet(16'h0100, taken, 4);
    restart(256, 3);
    push_frame(256, 3, 4, 300, 1'b0);
    push_frame(256, 3, 4, 20, 1'b0);
    wait_quiet("reset_traffic");
    if (table_entry[taken / 64][taken % 64] !== kept_entry)
      scenario_error("the discarded table payload reached the bench model");
    expect_frames(11, 6, 0);
    finish_run();
  endtask

  task automatic run_reset_random();
    logic [247:0] start_values;
    $display("RUN reset_random: power-up from a random state (Verilator +verilator+rand+reset+2 with --x-initial unique),");
    $display("RUN reset_random: a reset of exactly 32 edges, the scaler offering a table packet from edge S and the fabric");
    $display("RUN reset_random: granting a drain credit at edge S and answering fill credits after 1 cycle; the first");
    $display("RUN reset_random: transfer must be taken at S+9, the first payload at S+10, then two compensated frames");
    watchdog = 30000;
    if (!$value$plusargs("fabric_latency=%d", fabric_latency)) fabric_latency = 1;

    // data outputs have no reset, so they show the start state
    #(period_ns / 4.0);
    start_values = {pix_out_data, drain_data};
    if ($isunknown(start_values) || start_values == '0)
      fail($sformatf("the start state is not random (pix_out_data and drain_data %h before reset): run with a random start", start_values));
    else
      $display("CHECK reset_random: outputs before reset show a random start (drain_data %h)", drain_data);

    load_tables(0);
    load_coefficients(0);
    set_mode(32'd1, 256, 2, 0);
    push_frame(256, 2, 4, 100, 1'b0);
    push_frame(256, 2, 4, 20, 1'b0);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    drain_credit = 1'b1;
    while (cycle < start_edge + longint'(READY_AFTER_RESET) + 1 || start_edge == 0) @(negedge clk);
    if (taken_total != 2)
      fail($sformatf("%0d transfers taken by edge S+%0d, the header and the first payload were offered from S",
                     taken_total, READY_AFTER_RESET + 1));
    wait_quiet("reset_random");
    if (first_taken_edge != longint'(READY_AFTER_RESET))
      fail($sformatf("first transfer after reset taken at edge S+%0d, offered from S and expected at S+%0d",
                     first_taken_edge, READY_AFTER_RESET));
    expect_frames(2, 1, 0);
    finish_run();
  endtask

  task automatic run_coefficients();
    $display("RUN coefficients: W 256, H 2; coefficient packets directly behind a frame's last active transfer, a second");
    $display("RUN coefficients: write of the same registers with other values, a table packet after them, and the frame");
    $display("RUN coefficients: start directly behind the last payload; each frame must use the last values written");
    watchdog = 30000;
    reset_engine(40);
    configure(256, 2);
    push_frame(256, 2, 4, 300, 1'b0);
    for (int round = 0; round < 4; round++) begin
      load_coefficients(0);
      if (round % 2 == 1) begin
        for (int i = 0; i < 8; i++) packet_values[i] = {4'(random32()), random_entry()};
        push_packet(16'h0100 + 16'(8 * round), 8, 0);
      end
      for (int i = 0; i < 48; i++) packet_values[i] = {20'(random32()), 12'(random_below(4096))};
      push_packet(16'h0010 + 16'(round), 48 - round, 0);
      push_frame(256, 2, 4, 0, 1'b0);
    end
    // a single last write just ahead of the frame start
    write_one(16'h0021, 32'h0000_0fff, 0);
    push_frame(256, 2, 4, 0, 1'b0);
    wait_quiet("coefficients");
    expect_frames(6, 1, 0);
    finish_run();
  endtask

  task automatic run_case();
    $display("RUN case: case %s from %s, outputs and drained words against the model and the case files", case_name,
             case_folder);
    watchdog = 300000;
    reset_engine(40);
    load_case(case_name);
    push_case(2100, int'(case_param[3]), 1'b0);
    wait_quiet("case");
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "config": run_config();
      "back_to_back": run_back_to_back();
      "modes": run_modes();
      "odd_height": run_odd_height();
      "edges": run_edges();
      "reset": run_reset();
      "pause": run_pause();
      "reset_traffic": run_reset_traffic();
      "reset_random": run_reset_random();
      "coefficients": run_coefficients();
      "case": run_case();
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
  endtask

  initial begin
    int seed;
    for (int color = 0; color < 3; color++)
      for (int term = 0; term < 4; term++) begin
        decay_register[color][term] = '0;
        weight_register[color][term] = '0;
        frame_decay[color][term] = '0;
        frame_weight[color][term] = '0;
      end
    for (int color = 0; color < 3; color++)
      for (int bin = 0; bin < 64; bin++) begin
        table_entry[color][bin] = '0;
        table_written[color][bin] = 1'b0;
      end
    for (int i = 0; i < 64; i++) mark_cycle[i] = 0;
    for (int i = 0; i < 4; i++) group_word[i] = '0;
    for (int parity = 0; parity < 2; parity++)
      for (int i = 0; i < 960; i++) slot_word[parity][i] = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (!$value$plusargs("case_dir=%s", case_folder)) case_folder = "tests/cases";
    seed = 1;
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    // stalls takes a fabric slower than the bound unless a latency is given
    if (!$value$plusargs("fabric_latency=%d", fabric_latency))
      fabric_latency = (test_name == "stalls") ? SLOW_FABRIC_LATENCY : FABRIC_LATENCY_BOUND;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h1000_0000_01B3);
    void'(random32());
    for (int i = 0; i < MEMORY_WORDS; i++) fabric_memory[i] = random_word();

    $display("RUN %s: clock period %0.3f ns, TIME_CONSTANTS %0d, fabric answers %0d cycles after a credit or word",
             test_name, period_ns, TERMS, fabric_latency);
    if (fabric_latency < 1) begin
      fail("the fabric cannot answer earlier than 1 cycle after a credit or word");
      finish_run();
    end
    run_test();
  end
endmodule

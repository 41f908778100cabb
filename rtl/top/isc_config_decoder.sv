module isc_config_decoder
  import isc_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         blank_valid,
  input  logic         blank_header,
  input  logic [23:0]  blank_fields,
  input  logic [27:0]  blank_value,
  output logic         blank_take,
  output logic         blank_pass,
  input  logic         frame_head,
  input  logic         active_taken,
  output logic         table_wait,

  input  logic         buffer_quiet,
  input  logic         fabric_quiet,

  output logic         cfg_valid,
  output logic [8:0]   cfg_addr,
  output logic [27:0]  cfg_data,

  output logic         compensate,
  output logic [9:0]   words_per_line,
  output logic [11:0]  height,
  output logic         settings_pending,
  output logic         settings_apply,
  output logic         zero_request
);

  localparam logic [7:0] MAX_GROUPS = 8'(MAX_WIDTH / 16);
  localparam logic [11:0] MAX_LINES = 12'(MAX_HEIGHT);
  localparam int HOLD_BITS = $clog2(TABLE_HOLD_CYCLES + 1);

  // cycles an apply waits for the quiet flags to follow the previous one
  localparam int SETTLE_CYCLES = 7;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // packet state
  logic        in_packet;
  logic [7:0]  remaining;
  logic [15:0] address;
  logic [27:0] value;
  logic        is_control;
  logic        is_width;
  logic        is_height;
  logic        is_coefficient;
  logic        is_table;
  logic        hold_done;
  logic        payload_take;
  logic        header_take;
  logic [HOLD_BITS-1:0] hold_count;

  assign value = blank_value;
  assign is_control = address == 16'h0000;
  assign is_width = address == 16'h0001;
  assign is_height = address == 16'h0002;
  assign is_coefficient = (address[15:6] == '0) && (address[5:4] != 2'd0) && (address[2:0] < 3'(TIME_CONSTANTS));
  assign is_table = (address[15:8] == 8'h01) && (address[7:6] != 2'd3);
  assign hold_done = hold_count == '0;

  assign header_take = blank_valid && !in_packet && blank_header;
  assign payload_take = blank_valid && in_packet && (!is_table || hold_done);
  assign blank_take = header_take || payload_take;
  assign blank_pass = blank_valid && !in_packet && !blank_header;
  assign table_wait = blank_valid && in_packet && is_table && !hold_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_packet <= 1'b0;
    end else if (frame_head) begin
      in_packet <= 1'b0;
    end else if (header_take) begin
      in_packet <= blank_fields[23:16] != '0;
    end else if (payload_take) begin
      in_packet <= remaining != 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      remaining <= blank_fields[23:16];
      address <= blank_fields[15:0];
    end else if (payload_take) begin
      remaining <= remaining - 8'd1;
      address <= address + 16'd1;
    end
  end

  // table writes wait for the last active pixel to clear the lanes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_count <= '0;
    end else if (active_taken) begin
      hold_count <= HOLD_BITS'(TABLE_HOLD_CYCLES);
    end else if (!hold_done) begin
      hold_count <= hold_count - HOLD_BITS'(1);
    end
  end

  // lane writes
  logic lane_write;
  logic cfg_clk;

  assign lane_write = payload_take && (is_coefficient || is_table);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= lane_write;
    end
  end

  isc_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (lane_write),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (is_table) begin
      cfg_addr <= {1'b0, address[7:0]};
      cfg_data <= value[27:0];
    end else begin
      cfg_addr <= {1'b1, address[7:0] - 8'h10};
      cfg_data <= {16'h0000, value[11:0]};
    end
  end

  // pending and applied settings
  logic        quiet_in;
  logic        pend_compensate;
  logic        pend_clear;
  logic [7:0]  pend_groups;
  logic [11:0] pend_height;
  logic        compensate_q;
  logic [7:0]  groups_q;
  logic [11:0] height_q;
  logic [2:0]  settle;
  logic        apply;
  logic [7:0]  written_groups;
  logic [11:0] written_height;

  assign written_groups = ((value[11:4] == '0) || (value[11:4] > MAX_GROUPS)) ? MAX_GROUPS : value[11:4];
  assign written_height = ((value[11:0] == '0) || (value[11:0] > MAX_LINES)) ? MAX_LINES : value[11:0];
  assign apply = settings_pending && !in_packet && quiet_in && (settle == '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_in <= 1'b0;
      pend_compensate <= 1'b0;
      pend_clear <= 1'b0;
      pend_groups <= MAX_GROUPS;
      pend_height <= MAX_LINES;
      settings_pending <= 1'b0;
      compensate_q <= 1'b0;
      groups_q <= MAX_GROUPS;
      height_q <= MAX_LINES;
      settle <= '0;
      settings_apply <= 1'b0;
      zero_request <= 1'b0;
    end else begin
      quiet_in <= buffer_quiet && fabric_quiet;
      settings_apply <= apply;
      zero_request <= 1'b0;

      if (settle != '0) begin
        settle <= settle - 3'd1;
      end

      if (payload_take && is_control) begin
        pend_compensate <= value[0];
        pend_clear <= value[1];
        settings_pending <= 1'b1;
      end
      if (payload_take && is_width) begin
        pend_groups <= written_groups;
        settings_pending <= 1'b1;
      end
      if (payload_take && is_height) begin
        pend_height <= written_height;
        settings_pending <= 1'b1;
      end

      if (apply) begin
        compensate_q <= pend_compensate;
        groups_q <= pend_groups;
        height_q <= pend_height;
        pend_clear <= 1'b0;
        settings_pending <= 1'b0;
        settle <= 3'(SETTLE_CYCLES);
        zero_request <= (pend_compensate && !compensate_q) || (pend_groups != groups_q) || (pend_height != height_q) || pend_clear;
      end
    end
  end

  assign compensate = compensate_q;
  assign words_per_line = {groups_q, 2'b00};
  assign height = height_q;

endmodule

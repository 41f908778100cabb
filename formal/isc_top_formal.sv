module isc_top_formal #(
  parameter int MUTANT = 96,
  parameter int HIGH_BEFORE = 10,
  parameter bit BACK_TO_BACK = 1'b0,
  parameter int RESET_CYCLES = 32
) (
  input logic          clk,
  input logic          rst_n,
  input logic          pix_in_valid,
  input logic [119:0]  pix_in_data,
  input logic          pix_in_sof,
  input logic          pix_in_eol,
  input logic          pix_out_ready,
  input logic          fill_valid,
  input logic [127:0]  fill_data,
  input logic          fill_sof,
  input logic          drain_credit
);
  formal_clock u_clock (.clk(clk));

  logic          pix_in_ready;
  logic          pix_out_valid;
  logic [119:0]  pix_out_data;
  logic          pix_out_sof;
  logic          pix_out_eol;
  logic          fill_credit;
  logic          drain_valid;
  logic [127:0]  drain_data;
  logic          drain_sof;
  logic [7:0]    scan_out;

  isc_top dut (
    .clk(clk), .rst_n(rst_n),
    .pix_in_valid(pix_in_valid), .pix_in_data(pix_in_data), .pix_in_sof(pix_in_sof), .pix_in_eol(pix_in_eol),
    .pix_in_ready(pix_in_ready),
    .pix_out_valid(pix_out_valid), .pix_out_data(pix_out_data), .pix_out_sof(pix_out_sof), .pix_out_eol(pix_out_eol),
    .pix_out_ready(pix_out_ready),
    .fill_valid(fill_valid), .fill_data(fill_data), .fill_sof(fill_sof), .fill_credit(fill_credit),
    .drain_valid(drain_valid), .drain_data(drain_data), .drain_sof(drain_sof), .drain_credit(drain_credit),
    .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // Reset at edge R after HIGH_BEFORE high edges, or, with BACK_TO_BACK, a first reset from edge 0 and a
  // second one 1 to HIGH_BEFORE edges after it, which covers a reset that follows another closely.
  logic [7:0] edges = 8'd0;
  logic [5:0] low_run = 6'd0;
  logic [5:0] high_run = 6'd0;
  logic [1:0] resets_done = 2'd0;

  always @(posedge clk) begin
    if (edges != 8'hff) edges <= edges + 8'd1;
    low_run <= rst_n ? 6'd0 : (low_run == 6'h3f) ? low_run : low_run + 6'd1;
    high_run <= !rst_n ? 6'd0 : (high_run == 6'h3f) ? high_run : high_run + 6'd1;
    if (rst_n && low_run != 6'd0 && resets_done != 2'd3) resets_done <= resets_done + 2'd1;
    if (rst_n && low_run != 6'd0) assume (low_run >= 6'(RESET_CYCLES));
    if (BACK_TO_BACK) begin
      if (edges == 8'd0) assume (!rst_n);
      if (resets_done == 2'd1 && high_run >= 6'(HIGH_BEFORE)) assume (!rst_n);
    end else begin
      if (edges < 8'(HIGH_BEFORE)) assume (rst_n);
      if (edges == 8'(HIGH_BEFORE)) assume (!rst_n);
    end
  end

  // without BACK_TO_BACK the previous reset ended at least three edges before the start
  logic settled;
  logic [3:0] lanes_settled;
  logic [7:0] banks_settled;

  for (genvar k = 0; k < 4; k++) begin : g_lane_reset
    assign lanes_settled[k] = dut.u_crossbar.g_lane[k].reset_n && dut.u_pixel_input.g_lane[k].lane_reset_n;
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_reset
    assign banks_settled[b] = dut.u_crossbar.g_bank[b].reset_n;
  end

  assign settled = dut.reset_stage1_n && dut.core_rst_n && (dut.lane_reset_n == 4'hf) && (lanes_settled == 4'hf)
                   && (banks_settled == 8'hff) && dut.u_pixel_input.reset_n && dut.u_config_decoder.reset_n
                   && dut.u_state_buffer.reset_n && dut.u_fabric_port.reset_n;

  always @(posedge clk)
    if (!BACK_TO_BACK && edges == 8'd0) assume (settled);

  logic checking;
  assign checking = BACK_TO_BACK ? (resets_done != 2'd0) : (edges > 8'(HIGH_BEFORE));

  // mutant 96: the decoder's lane write in a cycle in which its own reset is low
  if (MUTANT == 96) begin : g_96
    always @(posedge clk)
      if (checking) assert (dut.u_config_decoder.reset_n || !dut.u_config_decoder.lane_write);
  end

  // mutant 102: the drain valid pipeline without its reset, and the data registers that it loads
  if (MUTANT == 102) begin : g_102
    logic [5:0]   pipe;
    logic [127:0] mux_q;
    logic [127:0] return_q;
    logic [127:0] out_q;

    always @(posedge clk) begin
      if (edges == 8'd0) begin
        assume (pipe == dut.u_state_buffer.drain_valid_pipe);
        assume (mux_q == dut.u_crossbar.drain_mux_q);
        assume (return_q == dut.u_crossbar.drain_data);
        assume (out_q == drain_data);
      end
      pipe <= {pipe[4:0], dut.u_state_buffer.drain_go};
      if (pipe[3]) mux_q <= dut.u_crossbar.drain_mux;
      if (pipe[4]) return_q <= mux_q;
      if (pipe[5]) out_q <= return_q;
      if (checking) begin
        if (dut.u_state_buffer.reset_n) assert (pipe == dut.u_state_buffer.drain_valid_pipe);
        if (pipe[5] != dut.u_state_buffer.drain_valid_pipe[5]) assert (!rst_n);
        if (drain_valid) assert (out_q == drain_data);
      end
    end
  end
  // mutant 11: bank 2's read register set while its reset is low, and the output register that it loads
  if (MUTANT == 11) begin : g_11
    logic         read_q;
    logic [127:0] rdata;
    logic [3:0]   lane_use;
    logic         drain_use;

    for (genvar k = 0; k < 4; k++) begin : g_use
      assign lane_use[k] = dut.u_crossbar.g_lane[k].return_valid[2] && dut.u_crossbar.g_lane[k].return_bank_c[2];
    end
    assign drain_use = dut.u_state_buffer.drain_mux_valid && dut.u_state_buffer.drain_mux_bank[2];

    always @(posedge clk) begin
      if (edges == 8'd0) begin
        assume (read_q == dut.u_state_buffer.g_bank[2].u_bank.read_q);
        assume (rdata == dut.u_state_buffer.g_bank[2].u_bank.rdata);
      end
      read_q <= !dut.u_state_buffer.g_bank[2].u_bank.reset_n
                || (dut.u_state_buffer.g_bank[2].u_bank.ce && !dut.u_state_buffer.g_bank[2].u_bank.we);
      if (read_q) rdata <= dut.u_state_buffer.g_bank[2].u_bank.ram_rdata;
      if (checking && (lane_use != 4'd0 || drain_use)) assert (rdata == dut.u_state_buffer.g_bank[2].u_bank.rdata);
    end
  end

  // mutant 17: each lane's read request also loaded in the first cycle of the lane's reset, and the crossbar's
  // request registers that it loads
  if (MUTANT == 17) begin : g_17
    logic [3:0] group_start;

    assign group_start[0] = dut.u_lane0.u_control.in_valid && dut.u_lane0.u_control.in_comp
                            && (dut.u_lane0.u_control.position[1:0] == 2'd0);
    assign group_start[1] = dut.u_lane1.u_control.in_valid && dut.u_lane1.u_control.in_comp
                            && (dut.u_lane1.u_control.position[1:0] == 2'd0);
    assign group_start[2] = dut.u_lane2.u_control.in_valid && dut.u_lane2.u_control.in_comp
                            && (dut.u_lane2.u_control.position[1:0] == 2'd0);
    assign group_start[3] = dut.u_lane3.u_control.in_valid && dut.u_lane3.u_control.in_comp
                            && (dut.u_lane3.u_control.position[1:0] == 2'd0);

    always @(posedge clk)
      if (!BACK_TO_BACK && edges == 8'd0)
        assume ({dut.u_lane3.reset_n, dut.u_lane2.reset_n, dut.u_lane1.reset_n, dut.u_lane0.reset_n} == 4'hf);

    for (genvar k = 0; k < 4; k++) begin : g_lane
      logic       request;
      logic [7:0] row;
      logic [7:0] bank;
      logic [7:0] bank_a;
      logic [7:0] bank_b;
      logic [7:0] bank_c;
      logic [7:0] row_used;

      for (genvar b = 0; b < 8; b++) begin : g_use
        assign row_used[b] = dut.u_crossbar.g_bank[b].select[k];
      end

      always @(posedge clk) begin
        if (edges == 8'd0) begin
          assume (request == dut.lane_rd_valid[k]);
          assume (row == dut.u_crossbar.read_row[k]);
          assume (bank == dut.u_crossbar.read_bank[k]);
          assume (bank_a == dut.u_crossbar.g_lane[k].return_bank_a);
          assume (bank_b == dut.u_crossbar.g_lane[k].return_bank_b);
          assume (bank_c == dut.u_crossbar.g_lane[k].return_bank_c);
        end
        request <= group_start[k];
        if (request) begin
          row <= dut.u_crossbar.g_lane[k].rd_row_next;
          bank <= 8'(1) << {dut.u_crossbar.lane_rd_group[k][0], dut.u_crossbar.g_lane[k].rd_bank_column};
        end
        bank_a <= bank;
        bank_b <= bank_a;
        bank_c <= bank_b;
        if (checking) begin
          if (request != dut.lane_rd_valid[k]) assert (!dut.u_crossbar.g_lane[k].reset_n);
          if (row_used != 8'd0) assert (row == dut.u_crossbar.read_row[k]);
          if (dut.u_crossbar.g_lane[k].return_valid[2]) assert (bank_c == dut.u_crossbar.g_lane[k].return_bank_c);
        end
      end
    end
  end

  // mutant 100: a lane table write for color 3, checked in each lane from its own reset on
  if (MUTANT == 100) begin : g_100
    logic [3:0] color_3;
    logic [3:0] lane_reset_n;
    logic [3:0] lane_reset_seen = 4'd0;

    assign color_3[0] = dut.u_lane0.u_control.cfg_valid_q && !dut.u_lane0.u_control.cfg_addr_q[8]
                        && (dut.u_lane0.u_control.cfg_addr_q[7:6] == 2'd3);
    assign color_3[1] = dut.u_lane1.u_control.cfg_valid_q && !dut.u_lane1.u_control.cfg_addr_q[8]
                        && (dut.u_lane1.u_control.cfg_addr_q[7:6] == 2'd3);
    assign color_3[2] = dut.u_lane2.u_control.cfg_valid_q && !dut.u_lane2.u_control.cfg_addr_q[8]
                        && (dut.u_lane2.u_control.cfg_addr_q[7:6] == 2'd3);
    assign color_3[3] = dut.u_lane3.u_control.cfg_valid_q && !dut.u_lane3.u_control.cfg_addr_q[8]
                        && (dut.u_lane3.u_control.cfg_addr_q[7:6] == 2'd3);
    assign lane_reset_n = {dut.u_lane3.reset_n, dut.u_lane2.reset_n, dut.u_lane1.reset_n, dut.u_lane0.reset_n};

    always @(posedge clk) begin
      if (!BACK_TO_BACK && edges == 8'd0) assume (lane_reset_n == 4'hf);
      if (checking) lane_reset_seen <= lane_reset_seen | ~lane_reset_n;
      for (int k = 0; k < 4; k++)
        if (lane_reset_seen[k]) assert (!color_3[k]);
    end
  end

  // mutant 95: lane 1's active decay coefficients loaded at every edge but the one at which a frame start
  // leaves the stage ahead of the state stage, compared from the lane's own reset on wherever a compensated
  // pixel takes them
  if (MUTANT == 95) begin : g_95
    logic                  frame_start;
    logic                  reset_seen = 1'b0;
    logic [2:0][3:0][11:0] decay;

    assign frame_start = dut.u_lane1.u_control.stage_valid[7] && dut.u_lane1.u_control.stage_pixel[7].sof;

    always @(posedge clk) begin
      if (edges == 8'd0) begin
        if (!BACK_TO_BACK) assume (dut.u_lane1.reset_n);
        assume (decay == dut.u_lane1.u_control.decay);
      end
      if (!dut.u_lane1.u_control.rst_n) decay <= '0;
      else if (!frame_start) decay <= dut.u_lane1.u_control.pending_decay;
      if (checking && !dut.u_lane1.reset_n) reset_seen <= 1'b1;
      if (reset_seen && dut.u_lane1.u_control.state_comp) assert (decay == dut.u_lane1.u_control.decay);
    end
  end
endmodule

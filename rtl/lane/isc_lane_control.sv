module isc_lane_control
  import isc_pkg::*;
#(
  parameter int TERMS = TIME_CONSTANTS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        pix_in_valid,
  input  logic [29:0]                 pix_in_data,
  input  logic                        pix_in_sof,
  input  logic                        pix_in_eol,
  input  logic                        pix_in_sol,
  input  logic                        pix_in_comp,
  input  logic                        pix_in_zero,
  input  logic                        pix_in_slot,

  input  logic                        cfg_valid,
  input  logic [8:0]                  cfg_addr,
  input  logic [27:0]                 cfg_data,

  output logic                        rd_valid,
  output logic                        rd_slot,
  output logic [7:0]                  rd_group,

  output logic                        pix_out_valid,
  output logic                        pix_out_sof,
  output logic                        pix_out_eol,

  output logic                        wr_valid,
  output logic                        wr_slot,
  output logic [7:0]                  wr_group,

  output logic                        table_write,
  output logic [1:0]                  table_color,
  output logic [5:0]                  table_bin,
  output logic [27:0]                 table_data,

  output logic [2:0][TERMS-1:0][11:0] decay,
  output logic [2:0][TERMS-1:0][11:0] weight,

  output logic                        lookup,
  output logic [2:0][5:0]             lookup_bin,
  output logic                        entry_capture,
  output logic                        state_capture,

  output logic                        state_comp,
  output logic [1:0]                  state_index,
  output logic                        state_zero,
  output logic                        tail_capture,

  output logic                        product_comp,
  output logic                        update_comp,
  output logic [7:0]                  update_dither,
  output logic [1:0]                  tail_shift,

  output logic                        code_comp,
  output logic [1:0]                  code_index,
  output logic                        code_last,

  output logic                        residual_comp,
  output logic [29:0]                 residual_code,

  output logic                        output_valid,
  output logic                        output_comp,
  output logic [29:0]                 output_code
);

  // stages, by the edge that loads them
  localparam int STATE_STAGE = READ_LATENCY + 1;
  localparam int LOOKUP_STAGE = STATE_STAGE - 3;
  localparam int LAST_STAGE = STATE_STAGE + 5;

  typedef struct packed {
    logic [29:0] code;
    logic        comp;
    logic        zero;
    logic        sof;
    logic        eol;
    logic        last;
    logic [1:0]  index;
    logic [7:0]  group;
    logic        slot;
  } pixel_t;

  // input registers
  logic        in_valid;
  logic [29:0] in_code;
  logic        in_sof;
  logic        in_eol;
  logic        in_sol;
  logic        in_comp;
  logic        in_zero;
  logic        in_slot;
  logic        input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= pix_in_valid;
    end
  end

  isc_clock_gate u_input_gate (
    .clk(clk),
    .enable(pix_in_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_code <= pix_in_data;
    in_sof <= pix_in_sof;
    in_eol <= pix_in_eol;
    in_sol <= pix_in_sol;
    in_comp <= pix_in_comp;
    in_zero <= pix_in_zero;
    in_slot <= pix_in_slot;
  end

  // group count
  logic [9:0] count;
  logic [9:0] position;

  assign position = (in_sol | in_sof) ? 10'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end
    else if (in_valid) begin
      count <= position + 10'(in_comp);
    end
  end

  // read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end
    else begin
      rd_valid <= in_valid & in_comp & (position[1:0] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    rd_slot <= in_slot;
    rd_group <= position[9:2];
  end

  // pixel delay line
  logic [LAST_STAGE:1] stage_valid;
  pixel_t stage_pixel [1:LAST_STAGE];
  pixel_t first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:1], in_valid};
    end
  end

  always_comb begin
    first.code = in_code;
    first.comp = in_comp;
    first.zero = in_zero;
    first.sof = in_sof;
    first.eol = in_eol;
    first.last = in_comp & (in_eol | (position[1:0] == 2'd3));
    first.index = position[1:0];
    first.group = position[9:2];
    first.slot = in_slot;
  end

  for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : g_stage
    logic stage_clk;
    logic load;
    pixel_t source;
    pixel_t pixel;

    if (stage == 1) begin : g_first
      assign load = in_valid;
      assign source = first;
    end
    else begin : g_next
      assign load = stage_valid[stage - 1];
      assign source = stage_pixel[stage - 1];
    end

    isc_clock_gate u_stage_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      pixel <= source;
    end

    assign stage_pixel[stage] = pixel;
  end

  // configuration input registers
  logic        cfg_valid_q;
  logic [8:0]  cfg_addr_q;
  logic [27:0] cfg_data_q;
  logic        cfg_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end
    else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  isc_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_valid),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  assign table_write = cfg_valid_q & ~cfg_addr_q[8] & (cfg_addr_q[7:6] != 2'd3);
  assign table_color = cfg_addr_q[7:6];
  assign table_bin = cfg_addr_q[5:0];
  assign table_data = cfg_data_q;

  // pending coefficients
  // writes are delayed to the stages where a frame's first pixel loads the
  // coefficients, so a write just behind a short frame waits for the next frame
  localparam int DECAY_DELAY = STATE_STAGE - 1;
  localparam int WEIGHT_DELAY = STATE_STAGE + 1;

  typedef struct packed {
    logic [1:0]  color;
    logic        weight;
    logic [1:0]  index;
    logic [11:0] data;
  } write_t;

  logic [WEIGHT_DELAY-1:0] write_valid;
  write_t                  write_pipe [0:WEIGHT_DELAY-1];
  logic                    write_clk;

  assign write_valid[0] = cfg_valid_q & cfg_addr_q[8] & (cfg_addr_q[7:6] == 2'd0) & (cfg_addr_q[5:4] != 2'd3) & (32'(cfg_addr_q[2:0]) < TERMS);
  assign write_pipe[0] = {cfg_addr_q[5:4], cfg_addr_q[3], cfg_addr_q[1:0], cfg_data_q[11:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid[WEIGHT_DELAY-1:1] <= '0;
    end
    else begin
      write_valid[WEIGHT_DELAY-1:1] <= write_valid[WEIGHT_DELAY-2:0];
    end
  end

  isc_clock_gate u_write_gate (
    .clk(clk),
    .enable(|write_valid[WEIGHT_DELAY-2:0]),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  for (genvar stage = 1; stage < WEIGHT_DELAY; stage++) begin : g_write
    write_t held;

    always_ff @(posedge write_clk) begin
      held <= write_pipe[stage - 1];
    end

    assign write_pipe[stage] = held;
  end

  logic decay_write;
  logic weight_write;
  write_t decay_entry;
  write_t weight_entry;
  logic [2:0][TERMS-1:0][11:0] pending_decay;
  logic [2:0][TERMS-1:0][11:0] pending_weight;

  assign decay_entry = write_pipe[DECAY_DELAY - 1];
  assign weight_entry = write_pipe[WEIGHT_DELAY - 1];
  assign decay_write = write_valid[DECAY_DELAY - 1] & ~decay_entry.weight;
  assign weight_write = write_valid[WEIGHT_DELAY - 1] & weight_entry.weight;

  for (genvar color = 0; color < 3; color++) begin : g_pending
    logic decay_clk;
    logic weight_clk;
    logic [TERMS-1:0][11:0] color_decay;
    logic [TERMS-1:0][11:0] color_weight;

    isc_clock_gate u_pending_decay_gate (
      .clk(clk),
      .enable((decay_write & (decay_entry.color == 2'(color))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(decay_clk)
    );

    isc_clock_gate u_pending_weight_gate (
      .clk(clk),
      .enable((weight_write & (weight_entry.color == 2'(color))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(weight_clk)
    );

    always_ff @(posedge decay_clk) begin
      for (int index = 0; index < TERMS; index++) begin
        if (!rst_n) begin
          color_decay[index] <= '0;
        end
        else if (decay_entry.index == 2'(index)) begin
          color_decay[index] <= decay_entry.data;
        end
      end
    end

    always_ff @(posedge weight_clk) begin
      for (int index = 0; index < TERMS; index++) begin
        if (!rst_n) begin
          color_weight[index] <= '0;
        end
        else if (weight_entry.index == 2'(index)) begin
          color_weight[index] <= weight_entry.data;
        end
      end
    end

    assign pending_decay[color] = color_decay;
    assign pending_weight[color] = color_weight;
  end

  // active coefficients, loaded by the frame's first pixel
  logic active_decay_clk;
  logic active_weight_clk;

  isc_clock_gate u_active_decay_gate (
    .clk(clk),
    .enable((stage_valid[STATE_STAGE - 1] & stage_pixel[STATE_STAGE - 1].sof) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(active_decay_clk)
  );

  isc_clock_gate u_active_weight_gate (
    .clk(clk),
    .enable((stage_valid[STATE_STAGE + 1] & stage_pixel[STATE_STAGE + 1].sof) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(active_weight_clk)
  );

  always_ff @(posedge active_decay_clk) begin
    if (!rst_n) begin
      decay <= '0;
    end
    else begin
      decay <= pending_decay;
    end
  end

  always_ff @(posedge active_weight_clk) begin
    if (!rst_n) begin
      weight <= '0;
    end
    else begin
      weight <= pending_weight;
    end
  end

  // stage taps
  logic [LAST_STAGE:1] stage_comp;
  logic [LAST_STAGE:1] stage_partial;

  for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : g_tap
    assign stage_comp[stage] = stage_valid[stage] & stage_pixel[stage].comp;
    assign stage_partial[stage] = stage_comp[stage] & stage_pixel[stage].last & (stage_pixel[stage].index != 2'd3);
  end

  assign lookup = stage_comp[LOOKUP_STAGE];

  for (genvar color = 0; color < 3; color++) begin : g_bin
    assign lookup_bin[color] = stage_pixel[LOOKUP_STAGE].code[29 - 10 * color -: 6];
  end

  assign entry_capture = stage_comp[STATE_STAGE - 1];
  assign state_capture = stage_comp[STATE_STAGE - 1] & (stage_pixel[STATE_STAGE - 1].index == 2'd0);

  assign state_comp = stage_comp[STATE_STAGE];
  assign state_index = stage_pixel[STATE_STAGE].index;
  assign state_zero = stage_pixel[STATE_STAGE].zero;
  assign tail_capture = stage_partial[STATE_STAGE];

  assign product_comp = stage_comp[STATE_STAGE + 1];
  assign update_comp = stage_comp[STATE_STAGE + 2];
  assign tail_shift = {stage_partial[STATE_STAGE + 2], stage_partial[STATE_STAGE + 1]};

  assign code_comp = stage_comp[STATE_STAGE + 3];
  assign code_index = stage_pixel[STATE_STAGE + 3].index;
  assign code_last = stage_pixel[STATE_STAGE + 3].last;

  assign residual_comp = stage_comp[STATE_STAGE + 4];
  assign residual_code = stage_pixel[STATE_STAGE + 4].code;

  assign output_valid = stage_valid[LAST_STAGE];
  assign output_comp = stage_pixel[LAST_STAGE].comp;
  assign output_code = stage_pixel[LAST_STAGE].code;

  // frame count and dither
  logic [7:0] frame_base;
  logic [7:0] base;
  logic [7:0] position_low;

  assign base = stage_pixel[STATE_STAGE + 1].sof ? frame_base + 8'd37 : frame_base;
  assign position_low = {stage_pixel[STATE_STAGE + 1].group[5:0], stage_pixel[STATE_STAGE + 1].index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_base <= '0;
    end
    else if (stage_valid[STATE_STAGE + 1]) begin
      frame_base <= base;
    end
  end

  always_ff @(posedge clk) begin
    update_dither <= position_low + base;
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      wr_valid <= 1'b0;
    end
    else begin
      pix_out_valid <= stage_valid[LAST_STAGE];
      wr_valid <= stage_comp[STATE_STAGE + 3] & stage_pixel[STATE_STAGE + 3].last;
    end
  end

  always_ff @(posedge clk) begin
    pix_out_sof <= stage_pixel[LAST_STAGE].sof;
    pix_out_eol <= stage_pixel[LAST_STAGE].eol;
    wr_slot <= stage_pixel[STATE_STAGE + 3].slot;
    wr_group <= stage_pixel[STATE_STAGE + 3].group;
  end

endmodule

module isc_predistort (
  input  logic             clk,
  input  logic             scan_en,

  input  logic [2:0][8:0]  gain,
  input  logic [2:0][8:0]  offset,
  input  logic [3:0]       entry_shift,

  input  logic             product_load,
  input  logic [2:0][15:0] residual,
  input  logic [29:0]      product_code,

  input  logic             output_load,
  input  logic             output_comp,
  input  logic [29:0]      output_code,

  output logic [29:0]      pix_out_data
);

  localparam int MAX_ROWS = 12;
  localparam int ROW_BITS = 28;

  typedef logic [MAX_ROWS-1:0][ROW_BITS-1:0] rows_t;
  typedef logic [1:0][ROW_BITS-1:0] pair_t;

  // wallace tree down to two rows
  function automatic pair_t carry_save(input rows_t rows, input int count);
    rows_t level;
    rows_t next;
    int remaining;
    int kept;
    level = rows;
    remaining = count;
    while (remaining > 2) begin
      next = '0;
      kept = 0;
      for (int row = 0; row + 2 < remaining; row += 3) begin
        next[kept] = level[row] ^ level[row + 1] ^ level[row + 2];
        next[kept + 1] = ((level[row] & level[row + 1]) | (level[row] & level[row + 2]) | (level[row + 1] & level[row + 2])) << 1;
        kept += 2;
      end
      for (int row = remaining - remaining % 3; row < remaining; row++) begin
        next[kept] = level[row];
        kept += 1;
      end
      level = next;
      remaining = kept;
    end
    return {level[1], level[0]};
  endfunction

  // gain and offset delay
  logic [4:0][2:0][17:0] entry;

  assign entry[0] = {gain[2], offset[2], gain[1], offset[1], gain[0], offset[0]};

  for (genvar stage = 1; stage < 5; stage++) begin : g_entry
    logic entry_clk;
    logic [2:0][17:0] held;

    isc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_shift[stage - 1]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= entry[stage - 1];
    end

    assign entry[stage] = held;
  end

  logic product_clk;
  logic output_clk;

  isc_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_load),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  isc_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // y = x - O - floor(G R / 4096) is taken as floor(V / 4096), with
  // V = 4096 (x - O) + 4095 - G R, so the gain rows, the code and the offset
  // share one carry-save tree
  // negated rows are inverted, and their +1 terms join 4096 and 4095 in the
  // constant row
  localparam logic [ROW_BITS-1:0] CONSTANT = ROW_BITS'(4096 + 4095 + 9);

  for (genvar color = 0; color < 3; color++) begin : g_color
    logic [8:0] color_gain;
    logic [8:0] color_offset;
    logic [9:0] color_code;
    logic [15:0] offset_extended;
    rows_t rows;
    pair_t pair;
    pair_t pair_q;
    logic [ROW_BITS-1:0] total;
    logic [9:0] clamped;
    logic [9:0] result_q;

    assign color_gain = entry[4][color][17:9];
    assign color_offset = entry[4][color][8:0];
    assign color_code = product_code[29 - 10 * color -: 10];
    assign offset_extended = {{7{color_offset[8]}}, color_offset};

    always_comb begin
      rows = '0;
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        rows[bit_index] = ~(ROW_BITS'(color_gain[bit_index] ? residual[color] : 16'd0) << bit_index);
      end
      rows[9] = {6'd0, color_code, 12'd0};
      rows[10] = {~offset_extended, 12'd0};
      rows[11] = CONSTANT;
    end

    assign pair = carry_save(rows, MAX_ROWS);

    always_ff @(posedge product_clk) begin
      pair_q <= pair;
    end

    // clamp to the code range
    assign total = pair_q[0] + pair_q[1];
    assign clamped = total[ROW_BITS-1] ? 10'd0 : ((|total[26:22]) ? 10'd1023 : total[21:12]);

    always_ff @(posedge output_clk) begin
      result_q <= output_comp ? clamped : output_code[29 - 10 * color -: 10];
    end

    assign pix_out_data[29 - 10 * color -: 10] = result_q;
  end

endmodule

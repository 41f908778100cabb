module isc_update
  import isc_pkg::*;
#(
  parameter int TERMS = TIME_CONSTANTS
) (
  input  logic                        clk,
  input  logic                        scan_en,

  input  logic                        product_load,
  input  logic                        update_load,
  input  logic                        weighted_load,
  input  logic                        residual_load,

  input  logic [2:0][TERMS-1:0][13:0] term,
  input  logic [2:0][9:0]             stress,
  input  logic [2:0][TERMS-1:0][11:0] decay,
  input  logic [2:0][TERMS-1:0][11:0] weight,

  output logic [2:0][TERMS-1:0][13:0] update,
  output logic [2:0][15:0]            residual
);

  localparam int MAX_ROWS = 48;
  localparam int ROW_BITS = 28;
  localparam int BLEND_ROWS = 13;
  localparam int BLEND_BITS = 26;
  localparam int WEIGHT_ROWS = 12 * TERMS;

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

  logic product_clk;
  logic update_clk;
  logic weighted_clk;
  logic residual_clk;

  isc_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_load),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  isc_clock_gate u_update_gate (
    .clk(clk),
    .enable(update_load),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  isc_clock_gate u_weighted_gate (
    .clk(clk),
    .enable(weighted_load),
    .test_enable(scan_en),
    .gated_clk(weighted_clk)
  );

  isc_clock_gate u_residual_gate (
    .clk(clk),
    .enable(residual_load),
    .test_enable(scan_en),
    .gated_clk(residual_clk)
  );

  // exponential update
  // u = t + (16 S - t) k / 4096 is summed as t (4096 - k) + 16 S k, so each
  // partial product is a choice of t or 16 S
  // u always lies between t and 16 S, so the specification's clamp to 0 .. 16383
  // can never act and is left out
  for (genvar color = 0; color < 3; color++) begin : g_blend_color
    for (genvar index = 0; index < TERMS; index++) begin : g_blend_term
      logic [13:0] scaled;
      rows_t rows;
      pair_t pair;
      pair_t pair_q;
      logic [BLEND_BITS-1:0] blend;
      logic [13:0] update_q;

      assign scaled = {stress[color], 4'b0000};

      always_comb begin
        rows = '0;
        rows[0] = ROW_BITS'(term[color][index]);
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
          rows[bit_index + 1] = ROW_BITS'(decay[color][index][bit_index] ? scaled : term[color][index]) << bit_index;
        end
      end

      assign pair = carry_save(rows, BLEND_ROWS);

      always_ff @(posedge product_clk) begin
        pair_q <= pair;
      end

      assign blend = BLEND_BITS'(pair_q[0]) + BLEND_BITS'(pair_q[1]);

      always_ff @(posedge update_clk) begin
        update_q <= blend[BLEND_BITS-1:12];
      end

      assign update[color][index] = update_q;
    end
  end

  // residual
  for (genvar color = 0; color < 3; color++) begin : g_weight_color
    rows_t rows;
    pair_t pair;
    pair_t pair_q;
    logic [ROW_BITS-1:0] total;
    logic [15:0] residual_q;

    always_comb begin
      rows = '0;
      for (int index = 0; index < TERMS; index++) begin
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
          rows[12 * index + bit_index] = ROW_BITS'(weight[color][index][bit_index] ? update[color][index] : 14'd0) << bit_index;
        end
      end
    end

    assign pair = carry_save(rows, WEIGHT_ROWS);

    always_ff @(posedge weighted_clk) begin
      pair_q <= pair;
    end

    assign total = pair_q[0] + pair_q[1];

    always_ff @(posedge residual_clk) begin
      residual_q <= total[ROW_BITS-1:12];
    end

    assign residual[color] = residual_q;
  end

endmodule

module isc_recompress
  import isc_pkg::*;
#(
  parameter int TERMS = TIME_CONSTANTS
) (
  input  logic                        clk,
  input  logic                        scan_en,

  input  logic                        code_load,
  input  logic [2:0][TERMS-1:0][13:0] update,
  input  logic [7:0]                  dither,

  input  logic [2:0][29:0]            upper,
  input  logic                        tail_capture,
  input  logic [1:0]                  tail_shift,

  input  logic                        write_valid,
  input  logic [1:0]                  write_index,
  input  logic                        write_last,

  output logic [127:0]                wr_data
);

  function automatic int code_width(input int index);
    int width;
    if (TERMS == 2) begin
      width = 5;
    end
    else if (TERMS == 3) begin
      width = (index == 0) ? 4 : 3;
    end
    else begin
      width = (index < 2) ? 3 : 2;
    end
    return width;
  endfunction

  function automatic int code_offset(input int index);
    int first_bit;
    first_bit = 0;
    for (int lower = 0; lower < index; lower++) begin
      first_bit += code_width(lower);
    end
    return first_bit;
  endfunction

  // dithered codes
  logic [15:0] pattern;
  logic [29:0] slice;

  assign pattern = {dither, dither};

  for (genvar color = 0; color < 3; color++) begin : g_color
    for (genvar index = 0; index < TERMS; index++) begin : g_term
      localparam int WIDTH = code_width(index);
      localparam int SHIFT = 14 - WIDTH;
      localparam int OFFSET = 10 * color + code_offset(index);

      logic [SHIFT-1:0] round;
      logic [14:0] total;

      assign round = pattern[15 -: SHIFT];
      assign total = {1'b0, update[color][index]} + 15'(round);
      assign slice[OFFSET +: WIDTH] = total[14] ? {WIDTH{1'b1}} : total[13:SHIFT];
    end
  end

  logic code_clk;
  logic [29:0] code;

  isc_clock_gate u_code_gate (
    .clk(clk),
    .enable(code_load),
    .test_enable(scan_en),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    code <= slice;
  end

  // unchanged slices of a partial group
  logic [2:0][2:0][29:0] tail;
  logic [2:0] tail_load;

  assign tail_load = {tail_shift, tail_capture};

  for (genvar stage = 0; stage < 3; stage++) begin : g_tail
    logic tail_clk;
    logic [2:0][29:0] source;
    logic [2:0][29:0] held;

    isc_clock_gate u_tail_gate (
      .clk(clk),
      .enable(tail_load[stage]),
      .test_enable(scan_en),
      .gated_clk(tail_clk)
    );

    if (stage == 0) begin : g_capture
      assign source = upper;
    end
    else begin : g_shift
      assign source = tail[stage - 1];
    end

    always_ff @(posedge tail_clk) begin
      held <= source;
    end

    assign tail[stage] = held;
  end

  // write-back word
  for (genvar position = 0; position < 4; position++) begin : g_slice
    logic slice_clk;
    logic slice_load;
    logic [29:0] value;
    logic [29:0] held;

    if (position == 0) begin : g_first
      assign slice_load = write_valid & (write_index == 2'd0);
      assign value = code;
    end
    else begin : g_later
      assign slice_load = write_valid & ((write_index == 2'(position)) | (write_last & (write_index < 2'(position))));
      assign value = (write_index == 2'(position)) ? code : tail[2][position - 1];
    end

    isc_clock_gate u_slice_gate (
      .clk(clk),
      .enable(slice_load),
      .test_enable(scan_en),
      .gated_clk(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      held <= value;
    end

    assign wr_data[32 * position +: 32] = {2'b00, held};
  end

endmodule

module isc_decompress
  import isc_pkg::*;
#(
  parameter int TERMS = TIME_CONSTANTS
) (
  input  logic                        clk,
  input  logic                        scan_en,

  input  logic [127:0]                rd_data,
  input  logic                        capture,

  input  logic [1:0]                  slice_index,
  input  logic                        zero,

  output logic [2:0][29:0]            upper,
  output logic [2:0][TERMS-1:0][13:0] term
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

  logic state_clk;

  isc_clock_gate u_state_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  // state word input register
  logic [127:0] word;

  always_ff @(posedge state_clk) begin
    word <= rd_data;
  end

  logic [29:0] slice;

  assign slice = word[32 * slice_index +: 30];
  assign upper = {word[125:96], word[93:64], word[61:32]};

  for (genvar color = 0; color < 3; color++) begin : g_color
    for (genvar index = 0; index < TERMS; index++) begin : g_term
      localparam int WIDTH = code_width(index);
      localparam int OFFSET = 10 * color + code_offset(index);

      logic [WIDTH-1:0] code;

      assign code = slice[OFFSET +: WIDTH];
      assign term[color][index] = zero ? 14'd0 : {code, (14 - WIDTH)'(0)};
    end
  end

endmodule

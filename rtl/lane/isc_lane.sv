module isc_lane
  import isc_pkg::*;
#(
  parameter int TERMS = TIME_CONSTANTS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         pix_in_valid,
  input  logic [29:0]  pix_in_data,
  input  logic         pix_in_sof,
  input  logic         pix_in_eol,
  input  logic         pix_in_sol,
  input  logic         pix_in_comp,
  input  logic         pix_in_zero,
  input  logic         pix_in_slot,

  output logic         pix_out_valid,
  output logic [29:0]  pix_out_data,
  output logic         pix_out_sof,
  output logic         pix_out_eol,

  output logic         rd_valid,
  output logic         rd_slot,
  output logic [7:0]   rd_group,
  input  logic [127:0] rd_data,

  output logic         wr_valid,
  output logic         wr_slot,
  output logic [7:0]   wr_group,
  output logic [127:0] wr_data,

  input  logic         cfg_valid,
  input  logic [8:0]   cfg_addr,
  input  logic [27:0]  cfg_data
);

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic                        table_write;
  logic [1:0]                  table_color;
  logic [5:0]                  table_bin;
  logic [27:0]                 table_data;
  logic [2:0][TERMS-1:0][11:0] decay;
  logic [2:0][TERMS-1:0][11:0] weight;
  logic                        lookup;
  logic [2:0][5:0]             lookup_bin;
  logic                        entry_capture;
  logic                        state_capture;
  logic                        state_comp;
  logic [1:0]                  state_index;
  logic                        state_zero;
  logic                        tail_capture;
  logic                        product_comp;
  logic                        update_comp;
  logic [7:0]                  update_dither;
  logic [1:0]                  tail_shift;
  logic                        code_comp;
  logic [1:0]                  code_index;
  logic                        code_last;
  logic                        residual_comp;
  logic [29:0]                 residual_code;
  logic                        output_valid;
  logic                        output_comp;
  logic [29:0]                 output_code;

  isc_lane_control #(
    .TERMS(TERMS)
  ) u_control (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .pix_in_valid(pix_in_valid),
    .pix_in_data(pix_in_data),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .pix_in_sol(pix_in_sol),
    .pix_in_comp(pix_in_comp),
    .pix_in_zero(pix_in_zero),
    .pix_in_slot(pix_in_slot),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .rd_valid(rd_valid),
    .rd_slot(rd_slot),
    .rd_group(rd_group),
    .pix_out_valid(pix_out_valid),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol),
    .wr_valid(wr_valid),
    .wr_slot(wr_slot),
    .wr_group(wr_group),
    .table_write(table_write),
    .table_color(table_color),
    .table_bin(table_bin),
    .table_data(table_data),
    .decay(decay),
    .weight(weight),
    .lookup(lookup),
    .lookup_bin(lookup_bin),
    .entry_capture(entry_capture),
    .state_capture(state_capture),
    .state_comp(state_comp),
    .state_index(state_index),
    .state_zero(state_zero),
    .tail_capture(tail_capture),
    .product_comp(product_comp),
    .update_comp(update_comp),
    .update_dither(update_dither),
    .tail_shift(tail_shift),
    .code_comp(code_comp),
    .code_index(code_index),
    .code_last(code_last),
    .residual_comp(residual_comp),
    .residual_code(residual_code),
    .output_valid(output_valid),
    .output_comp(output_comp),
    .output_code(output_code)
  );

  logic [2:0][29:0]            upper;
  logic [2:0][TERMS-1:0][13:0] term;

  isc_decompress #(
    .TERMS(TERMS)
  ) u_decompress (
    .clk(clk),
    .scan_en(scan_en),
    .rd_data(rd_data),
    .capture(state_capture),
    .slice_index(state_index),
    .zero(state_zero),
    .upper(upper),
    .term(term)
  );

  logic [2:0][9:0] stress;
  logic [2:0][8:0] gain;
  logic [2:0][8:0] offset;

  isc_stress_lookup u_stress_lookup (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .lookup(lookup),
    .lookup_bin(lookup_bin),
    .table_write(table_write),
    .table_color(table_color),
    .table_bin(table_bin),
    .table_data(table_data),
    .capture(entry_capture),
    .stress(stress),
    .gain(gain),
    .offset(offset)
  );

  logic [2:0][TERMS-1:0][13:0] update;
  logic [2:0][15:0]            residual;

  isc_update #(
    .TERMS(TERMS)
  ) u_update (
    .clk(clk),
    .scan_en(scan_en),
    .product_load(state_comp),
    .update_load(product_comp),
    .weighted_load(update_comp),
    .residual_load(code_comp),
    .term(term),
    .stress(stress),
    .decay(decay),
    .weight(weight),
    .update(update),
    .residual(residual)
  );

  isc_predistort u_predistort (
    .clk(clk),
    .scan_en(scan_en),
    .gain(gain),
    .offset(offset),
    .entry_shift({code_comp, update_comp, product_comp, state_comp}),
    .product_load(residual_comp),
    .residual(residual),
    .product_code(residual_code),
    .output_load(output_valid),
    .output_comp(output_comp),
    .output_code(output_code),
    .pix_out_data(pix_out_data)
  );

  isc_recompress #(
    .TERMS(TERMS)
  ) u_recompress (
    .clk(clk),
    .scan_en(scan_en),
    .code_load(update_comp),
    .update(update),
    .dither(update_dither),
    .upper(upper),
    .tail_capture(tail_capture),
    .tail_shift(tail_shift),
    .write_valid(code_comp),
    .write_index(code_index),
    .write_last(code_last),
    .wr_data(wr_data)
  );

endmodule

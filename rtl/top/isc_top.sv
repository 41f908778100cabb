module isc_top
  import isc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          pix_in_valid,
  input  logic [119:0]  pix_in_data,
  input  logic          pix_in_sof,
  input  logic          pix_in_eol,
  output logic          pix_in_ready,

  output logic          pix_out_valid,
  output logic [119:0]  pix_out_data,
  output logic          pix_out_sof,
  output logic          pix_out_eol,
  input  logic          pix_out_ready,

  input  logic          fill_valid,
  input  logic [127:0]  fill_data,
  input  logic          fill_sof,
  output logic          fill_credit,

  output logic          drain_valid,
  output logic [127:0]  drain_data,
  output logic          drain_sof,
  input  logic          drain_credit,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // reset pipeline: two stages here, a third in each unit and beside each lane
  logic       reset_stage1_n;
  logic       core_rst_n;
  logic [3:0] lane_reset_n;

  always_ff @(posedge clk) begin
    reset_stage1_n <= rst_n;
    core_rst_n <= reset_stage1_n;
    lane_reset_n <= {4{core_rst_n}};
  end

  // the chains are stitched in the layout
  assign scan_out = '0;

  // lane ports
  logic [3:0]         lane_in_valid;
  logic [3:0][29:0]   lane_in_data;
  logic [3:0]         lane_in_sof;
  logic [3:0]         lane_in_eol;
  logic [3:0]         lane_in_sol;
  logic [3:0]         lane_in_comp;
  logic [3:0]         lane_in_zero;
  logic [3:0]         lane_in_slot;
  logic [3:0]         lane_out_valid;
  logic [3:0][29:0]   lane_out_data;
  logic [3:0]         lane_out_sof;
  logic [3:0]         lane_out_eol;
  logic [3:0]         lane_rd_valid;
  logic [3:0]         lane_rd_slot;
  logic [3:0][7:0]    lane_rd_group;
  logic [3:0][127:0]  lane_rd_data;
  logic [3:0]         lane_wr_valid;
  logic [3:0]         lane_wr_slot;
  logic [3:0][7:0]    lane_wr_group;
  logic [3:0][127:0]  lane_wr_data;
  logic [3:0]         lane_cfg_valid;
  logic [3:0][8:0]    lane_cfg_addr;
  logic [3:0][27:0]   lane_cfg_data;

  isc_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_reset_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (),
    .pix_in_valid  (lane_in_valid[0]),
    .pix_in_data   (lane_in_data[0]),
    .pix_in_sof    (lane_in_sof[0]),
    .pix_in_eol    (lane_in_eol[0]),
    .pix_in_sol    (lane_in_sol[0]),
    .pix_in_comp   (lane_in_comp[0]),
    .pix_in_zero   (lane_in_zero[0]),
    .pix_in_slot   (lane_in_slot[0]),
    .pix_out_valid (lane_out_valid[0]),
    .pix_out_data  (lane_out_data[0]),
    .pix_out_sof   (lane_out_sof[0]),
    .pix_out_eol   (lane_out_eol[0]),
    .rd_valid      (lane_rd_valid[0]),
    .rd_slot       (lane_rd_slot[0]),
    .rd_group      (lane_rd_group[0]),
    .rd_data       (lane_rd_data[0]),
    .wr_valid      (lane_wr_valid[0]),
    .wr_slot       (lane_wr_slot[0]),
    .wr_group      (lane_wr_group[0]),
    .wr_data       (lane_wr_data[0]),
    .cfg_valid     (lane_cfg_valid[0]),
    .cfg_addr      (lane_cfg_addr[0]),
    .cfg_data      (lane_cfg_data[0])
  );

  isc_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_reset_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (),
    .pix_in_valid  (lane_in_valid[1]),
    .pix_in_data   (lane_in_data[1]),
    .pix_in_sof    (lane_in_sof[1]),
    .pix_in_eol    (lane_in_eol[1]),
    .pix_in_sol    (lane_in_sol[1]),
    .pix_in_comp   (lane_in_comp[1]),
    .pix_in_zero   (lane_in_zero[1]),
    .pix_in_slot   (lane_in_slot[1]),
    .pix_out_valid (lane_out_valid[1]),
    .pix_out_data  (lane_out_data[1]),
    .pix_out_sof   (lane_out_sof[1]),
    .pix_out_eol   (lane_out_eol[1]),
    .rd_valid      (lane_rd_valid[1]),
    .rd_slot       (lane_rd_slot[1]),
    .rd_group      (lane_rd_group[1]),
    .rd_data       (lane_rd_data[1]),
    .wr_valid      (lane_wr_valid[1]),
    .wr_slot       (lane_wr_slot[1]),
    .wr_group      (lane_wr_group[1]),
    .wr_data       (lane_wr_data[1]),
    .cfg_valid     (lane_cfg_valid[1]),
    .cfg_addr      (lane_cfg_addr[1]),
    .cfg_data      (lane_cfg_data[1])
  );

  isc_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_reset_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (),
    .pix_in_valid  (lane_in_valid[2]),
    .pix_in_data   (lane_in_data[2]),
    .pix_in_sof    (lane_in_sof[2]),
    .pix_in_eol    (lane_in_eol[2]),
    .pix_in_sol    (lane_in_sol[2]),
    .pix_in_comp   (lane_in_comp[2]),
    .pix_in_zero   (lane_in_zero[2]),
    .pix_in_slot   (lane_in_slot[2]),
    .pix_out_valid (lane_out_valid[2]),
    .pix_out_data  (lane_out_data[2]),
    .pix_out_sof   (lane_out_sof[2]),
    .pix_out_eol   (lane_out_eol[2]),
    .rd_valid      (lane_rd_valid[2]),
    .rd_slot       (lane_rd_slot[2]),
    .rd_group      (lane_rd_group[2]),
    .rd_data       (lane_rd_data[2]),
    .wr_valid      (lane_wr_valid[2]),
    .wr_slot       (lane_wr_slot[2]),
    .wr_group      (lane_wr_group[2]),
    .wr_data       (lane_wr_data[2]),
    .cfg_valid     (lane_cfg_valid[2]),
    .cfg_addr      (lane_cfg_addr[2]),
    .cfg_data      (lane_cfg_data[2])
  );

  isc_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_reset_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (),
    .pix_in_valid  (lane_in_valid[3]),
    .pix_in_data   (lane_in_data[3]),
    .pix_in_sof    (lane_in_sof[3]),
    .pix_in_eol    (lane_in_eol[3]),
    .pix_in_sol    (lane_in_sol[3]),
    .pix_in_comp   (lane_in_comp[3]),
    .pix_in_zero   (lane_in_zero[3]),
    .pix_in_slot   (lane_in_slot[3]),
    .pix_out_valid (lane_out_valid[3]),
    .pix_out_data  (lane_out_data[3]),
    .pix_out_sof   (lane_out_sof[3]),
    .pix_out_eol   (lane_out_eol[3]),
    .rd_valid      (lane_rd_valid[3]),
    .rd_slot       (lane_rd_slot[3]),
    .rd_group      (lane_rd_group[3]),
    .rd_data       (lane_rd_data[3]),
    .wr_valid      (lane_wr_valid[3]),
    .wr_slot       (lane_wr_slot[3]),
    .wr_group      (lane_wr_group[3]),
    .wr_data       (lane_wr_data[3]),
    .cfg_valid     (lane_cfg_valid[3]),
    .cfg_addr      (lane_cfg_addr[3]),
    .cfg_data      (lane_cfg_data[3])
  );

  // configuration
  logic         blank_valid;
  logic         blank_header;
  logic [23:0]  blank_fields;
  logic [27:0]  blank_value;
  logic         blank_take;
  logic         blank_pass;
  logic         frame_head;
  logic         active_taken;
  logic         table_wait;
  logic         cfg_valid;
  logic [8:0]   cfg_addr;
  logic [27:0]  cfg_data;
  logic         compensate;
  logic [9:0]   words_per_line;
  logic [11:0]  height;
  logic         settings_pending;
  logic         settings_apply;
  logic         zero_request;
  logic         buffer_quiet;
  logic         fabric_quiet;

  // pixel input to state buffer
  logic         start_valid;
  logic [2:0]   start_group;
  logic         close_valid;
  logic         line_valid;
  logic [1:0]   line_number;
  logic [7:0]   line_groups;
  logic         break_valid;
  logic [1:0]   break_line;
  logic         group_open;
  logic [1:0]   fill_line;
  logic [9:0]   fill_word;
  logic         fill_frame_start;
  logic         flushing;
  logic         flush_done;
  logic [1:0]   base_line;

  // fill and drain
  logic         fill_error;
  logic         fill_discard;
  logic         fill_head_valid;
  logic         fill_head_sof;
  logic         fill_grant;
  logic [127:0] fill_word_data;
  logic         drain_credit_ready;
  logic         drain_grant;
  logic         drain_out_valid;
  logic         drain_out_sof;
  logic [127:0] drain_return_data;
  logic         out_pop;

  // banks
  logic [7:0][9:0]    bank_select;
  logic [7:0]         bank_enable;
  logic [3:0]         write_pop;
  logic [7:0]         drain_row;
  logic [7:0]         fill_row;
  logic               drain_mux_valid;
  logic               drain_return_valid;
  logic [7:0]         drain_mux_bank;
  logic [7:0]         bank_ce;
  logic [7:0]         bank_we;
  logic [7:0][7:0]    bank_addr;
  logic [7:0][127:0]  bank_wdata;
  logic [7:0][127:0]  bank_rdata;

  isc_pixel_input u_pixel_input (
    .clk              (clk),
    .port_rst_n       (rst_n),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .pix_in_valid     (pix_in_valid),
    .pix_in_data      (pix_in_data),
    .pix_in_sof       (pix_in_sof),
    .pix_in_eol       (pix_in_eol),
    .pix_in_ready     (pix_in_ready),
    .blank_valid      (blank_valid),
    .blank_header     (blank_header),
    .blank_fields     (blank_fields),
    .blank_value      (blank_value),
    .blank_take       (blank_take),
    .blank_pass       (blank_pass),
    .frame_head       (frame_head),
    .active_taken     (active_taken),
    .table_wait       (table_wait),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .compensate       (compensate),
    .words_per_line   (words_per_line),
    .height           (height),
    .settings_pending (settings_pending),
    .zero_request     (zero_request),
    .fill_line        (fill_line),
    .fill_word        (fill_word),
    .fill_frame_start (fill_frame_start),
    .flushing         (flushing),
    .flush_done       (flush_done),
    .base_line        (base_line),
    .start_valid      (start_valid),
    .start_group      (start_group),
    .close_valid      (close_valid),
    .line_valid       (line_valid),
    .line_number      (line_number),
    .line_groups      (line_groups),
    .break_valid      (break_valid),
    .break_line       (break_line),
    .group_open       (group_open),
    .fill_error       (fill_error),
    .fill_discard     (fill_discard),
    .out_pop          (out_pop),
    .lane_pix_valid   (lane_in_valid),
    .lane_pix_data    (lane_in_data),
    .lane_pix_sof     (lane_in_sof),
    .lane_pix_eol     (lane_in_eol),
    .lane_pix_sol     (lane_in_sol),
    .lane_pix_comp    (lane_in_comp),
    .lane_pix_zero    (lane_in_zero),
    .lane_pix_slot    (lane_in_slot),
    .lane_cfg_valid   (lane_cfg_valid),
    .lane_cfg_addr    (lane_cfg_addr),
    .lane_cfg_data    (lane_cfg_data)
  );

  isc_config_decoder u_config_decoder (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .blank_valid      (blank_valid),
    .blank_header     (blank_header),
    .blank_fields     (blank_fields),
    .blank_value      (blank_value),
    .blank_take       (blank_take),
    .blank_pass       (blank_pass),
    .frame_head       (frame_head),
    .active_taken     (active_taken),
    .table_wait       (table_wait),
    .buffer_quiet     (buffer_quiet),
    .fabric_quiet     (fabric_quiet),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .compensate       (compensate),
    .words_per_line   (words_per_line),
    .height           (height),
    .settings_pending (settings_pending),
    .settings_apply   (settings_apply),
    .zero_request     (zero_request)
  );

  isc_state_buffer u_state_buffer (
    .clk                (clk),
    .port_rst_n         (rst_n),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .words_per_line     (words_per_line),
    .start_valid        (start_valid),
    .start_group        (start_group),
    .close_valid        (close_valid),
    .line_valid         (line_valid),
    .line_number        (line_number),
    .line_groups        (line_groups),
    .break_valid        (break_valid),
    .break_line         (break_line),
    .group_open         (group_open),
    .lane_wr_valid      (lane_wr_valid),
    .lane_wr_slot       (lane_wr_slot),
    .lane_wr_group      (lane_wr_group),
    .fill_head_valid    (fill_head_valid),
    .fill_head_sof      (fill_head_sof),
    .fill_grant         (fill_grant),
    .drain_credit_ready (drain_credit_ready),
    .drain_grant        (drain_grant),
    .drain_out_valid    (drain_out_valid),
    .drain_out_sof      (drain_out_sof),
    .bank_select        (bank_select),
    .bank_enable        (bank_enable),
    .write_pop          (write_pop),
    .drain_row          (drain_row),
    .fill_row           (fill_row),
    .drain_mux_valid    (drain_mux_valid),
    .drain_return_valid (drain_return_valid),
    .drain_mux_bank     (drain_mux_bank),
    .bank_ce            (bank_ce),
    .bank_we            (bank_we),
    .bank_addr          (bank_addr),
    .bank_wdata         (bank_wdata),
    .bank_rdata         (bank_rdata),
    .fill_line          (fill_line),
    .fill_word          (fill_word),
    .fill_frame_start   (fill_frame_start),
    .flushing           (flushing),
    .flush_done         (flush_done),
    .base_line          (base_line),
    .buffer_quiet       (buffer_quiet)
  );

  isc_crossbar u_crossbar (
    .clk                (clk),
    .port_rst_n         (rst_n),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .lane_rd_valid      (lane_rd_valid),
    .lane_rd_slot       (lane_rd_slot),
    .lane_rd_group      (lane_rd_group),
    .lane_rd_data       (lane_rd_data),
    .lane_wr_valid      (lane_wr_valid),
    .lane_wr_slot       (lane_wr_slot),
    .lane_wr_group      (lane_wr_group),
    .lane_wr_data       (lane_wr_data),
    .bank_select        (bank_select),
    .bank_enable        (bank_enable),
    .write_pop          (write_pop),
    .drain_row          (drain_row),
    .fill_row           (fill_row),
    .fill_data          (fill_word_data),
    .drain_mux_valid    (drain_mux_valid),
    .drain_return_valid (drain_return_valid),
    .drain_mux_bank     (drain_mux_bank),
    .drain_data         (drain_return_data),
    .bank_ce            (bank_ce),
    .bank_we            (bank_we),
    .bank_addr          (bank_addr),
    .bank_wdata         (bank_wdata),
    .bank_rdata         (bank_rdata)
  );

  isc_fabric_port u_fabric_port (
    .clk                (clk),
    .port_rst_n         (rst_n),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data),
    .fill_sof           (fill_sof),
    .fill_credit        (fill_credit),
    .drain_valid        (drain_valid),
    .drain_data         (drain_data),
    .drain_sof          (drain_sof),
    .drain_credit       (drain_credit),
    .compensate         (compensate),
    .words_per_line     (words_per_line),
    .height             (height),
    .settings_pending   (settings_pending),
    .settings_apply     (settings_apply),
    .fill_head_valid    (fill_head_valid),
    .fill_head_sof      (fill_head_sof),
    .fill_grant         (fill_grant),
    .fill_word_data     (fill_word_data),
    .drain_credit_ready (drain_credit_ready),
    .drain_grant        (drain_grant),
    .drain_out_valid    (drain_out_valid),
    .drain_out_sof      (drain_out_sof),
    .drain_return_data  (drain_return_data),
    .flush_done         (flush_done),
    .break_valid        (break_valid),
    .fill_error         (fill_error),
    .fill_discard       (fill_discard),
    .fabric_quiet       (fabric_quiet)
  );

  isc_pixel_output u_pixel_output (
    .clk            (clk),
    .port_rst_n     (rst_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .lane_pix_valid (lane_out_valid),
    .lane_pix_data  (lane_out_data),
    .lane_pix_sof   (lane_out_sof),
    .lane_pix_eol   (lane_out_eol),
    .pix_out_valid  (pix_out_valid),
    .pix_out_data   (pix_out_data),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .pix_out_ready  (pix_out_ready),
    .out_pop        (out_pop)
  );

endmodule

module isc_crossbar
  import isc_pkg::*;
(
  input  logic                  clk,
  input  logic                  port_rst_n,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            lane_rd_valid,
  input  logic [3:0]            lane_rd_slot,
  input  logic [3:0][7:0]       lane_rd_group,
  output logic [3:0][127:0]     lane_rd_data,

  input  logic [3:0]            lane_wr_valid,
  input  logic [3:0]            lane_wr_slot,
  input  logic [3:0][7:0]       lane_wr_group,
  input  logic [3:0][127:0]     lane_wr_data,

  input  logic [7:0][9:0]       bank_select,
  input  logic [7:0]            bank_enable,
  input  logic [3:0]            write_pop,
  input  logic [7:0]            drain_row,
  input  logic [7:0]            fill_row,
  input  logic [127:0]          fill_data,

  input  logic                  drain_mux_valid,
  input  logic                  drain_return_valid,
  input  logic [7:0]            drain_mux_bank,
  output logic [127:0]          drain_data,

  output logic [7:0]            bank_ce,
  output logic [7:0]            bank_we,
  output logic [7:0][7:0]       bank_addr,
  output logic [7:0][127:0]     bank_wdata,
  input  logic [7:0][127:0]     bank_rdata
);

  localparam int QUEUE_DEPTH = WRITE_QUEUE_WORDS;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // bank select bit positions
  localparam int SELECT_DRAIN = 4;
  localparam int SELECT_FILL = 5;
  localparam int SELECT_WRITE = 6;

  logic [3:0][7:0]   read_row;
  logic [3:0]        read_valid;
  logic [3:0][7:0]   read_bank;
  logic [3:0][7:0]   write_row;
  logic [3:0][127:0] write_data;

  // lane side: request capture, write queue, return mux
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic                           reset_n;
    logic [7:0]                     rd_row_next;
    logic [7:0]                     wr_row_next;
    logic [1:0]                     rd_bank_column;
    logic [2:0]                     return_valid;
    logic                           return_mux_valid;
    logic [7:0]                     return_bank_a;
    logic [7:0]                     return_bank_b;
    logic [7:0]                     return_bank_c;
    logic [127:0]                   return_mux;
    logic [127:0]                   return_mux_q;
    logic [127:0]                   return_q;
    logic                           return_mux_clk;
    logic                           return_clk;
    logic [COUNT_BITS-1:0]          queue_count;
    logic [COUNT_BITS-1:0]          queue_kept;
    logic [7:0]                     queue_row [QUEUE_DEPTH];
    logic [127:0]                   queue_data [QUEUE_DEPTH];

    always_ff @(posedge clk) begin
      reset_n <= core_rst_n;
    end

    // read request capture
    assign rd_row_next = (lane_rd_slot[k] ? 8'd120 : 8'd0) + 8'(30 * k) + {3'b000, lane_rd_group[k][7:3]};
    assign rd_bank_column = lane_rd_group[k][2:1] + 2'(k);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_valid[k] <= 1'b0;
      end else begin
        read_valid[k] <= lane_rd_valid[k];
      end
    end

    always_ff @(posedge clk) begin
      if (lane_rd_valid[k]) begin
        read_row[k] <= rd_row_next;
        read_bank[k] <= 8'(1) << {lane_rd_group[k][0], rd_bank_column};
      end
    end

    // return select, aligned with the bank output register
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        return_valid <= '0;
      end else begin
        return_valid <= {return_valid[1:0], read_valid[k]};
      end
    end

    always_ff @(posedge clk) begin
      return_bank_a <= read_bank[k];
      return_bank_b <= return_bank_a;
      return_bank_c <= return_bank_b;
    end

    always_comb begin
      return_mux = '0;
      for (int b = 0; b < 8; b++) begin
        return_mux = return_mux | ({128{return_bank_c[b]}} & bank_rdata[b]);
      end
    end

    isc_clock_gate u_return_mux_gate (
      .clk         (clk),
      .enable      (return_valid[2]),
      .test_enable (scan_en),
      .gated_clk   (return_mux_clk)
    );

    always_ff @(posedge return_mux_clk) begin
      return_mux_q <= return_mux;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        return_mux_valid <= 1'b0;
      end else begin
        return_mux_valid <= return_valid[2];
      end
    end

    isc_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (return_mux_valid),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      return_q <= return_mux_q;
    end

    assign lane_rd_data[k] = return_q;

    // write queue, head in entry 0
    assign wr_row_next = (lane_wr_slot[k] ? 8'd120 : 8'd0) + 8'(30 * k) + {3'b000, lane_wr_group[k][7:3]};
    assign queue_kept = queue_count - COUNT_BITS'(write_pop[k]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queue_count <= '0;
      end else begin
        queue_count <= queue_kept + COUNT_BITS'(lane_wr_valid[k]);
      end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic         entry_clk;
      logic         take_new;
      logic         take_next;
      logic [7:0]   row_q;
      logic [127:0] data_q;

      assign take_new = lane_wr_valid[k] && (queue_kept == COUNT_BITS'(i));
      if (i + 1 < QUEUE_DEPTH) begin : g_shift
        assign take_next = write_pop[k] && (queue_count > COUNT_BITS'(i + 1));
      end else begin : g_last
        assign take_next = 1'b0;
      end

      isc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (take_new || take_next),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (take_new) begin
          row_q <= wr_row_next;
          data_q <= lane_wr_data[k];
        end else begin
          row_q <= queue_row[(i + 1) % QUEUE_DEPTH];
          data_q <= queue_data[(i + 1) % QUEUE_DEPTH];
        end
      end

      assign queue_row[i] = row_q;
      assign queue_data[i] = data_q;
    end

    assign write_row[k] = queue_row[0];
    assign write_data[k] = queue_data[0];

    queue_overflow : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
      !(lane_wr_valid[k] && (queue_kept == COUNT_BITS'(QUEUE_DEPTH))));

    pop_from_empty : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
      !(write_pop[k] && (queue_count == '0)));
  end

  // bank side: ten-way request mux and bank input register
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic         reset_n;
    logic [9:0]   select;
    logic         any;
    logic         write;
    logic [7:0]   row;
    logic [127:0] data;
    logic         input_clk;
    logic         we_q;
    logic [7:0]   addr_q;
    logic [127:0] wdata_q;

    always_ff @(posedge clk) begin
      reset_n <= core_rst_n;
    end

    assign select = bank_select[b];
    assign any = bank_enable[b];
    assign write = select[SELECT_FILL] || (|select[SELECT_WRITE +: 4]);

    always_comb begin
      row = ({8{select[SELECT_DRAIN]}} & drain_row) | ({8{select[SELECT_FILL]}} & fill_row);
      data = {128{select[SELECT_FILL]}} & fill_data;
      for (int k = 0; k < 4; k++) begin
        row = row | ({8{select[k]}} & read_row[k]) | ({8{select[SELECT_WRITE + k]}} & write_row[k]);
        data = data | ({128{select[SELECT_WRITE + k]}} & write_data[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_ce[b] <= 1'b0;
      end else begin
        bank_ce[b] <= any;
      end
    end

    isc_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (any),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      we_q <= write;
      addr_q <= row;
      wdata_q <= data;
    end

    assign bank_we[b] = we_q;
    assign bank_addr[b] = addr_q;
    assign bank_wdata[b] = wdata_q;

    select_one_hot : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
      $onehot0(select) && (any == (select != '0)));

    for (genvar k = 0; k < 4; k++) begin : g_check
      read_as_planned : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
        select[k] |-> (read_valid[k] && read_bank[k][b]));
    end
  end

  // drain return path
  logic [127:0] drain_mux;
  logic [127:0] drain_mux_q;
  logic         drain_mux_clk;
  logic         drain_return_clk;

  always_comb begin
    drain_mux = '0;
    for (int b = 0; b < 8; b++) begin
      drain_mux = drain_mux | ({128{drain_mux_bank[b]}} & bank_rdata[b]);
    end
  end

  isc_clock_gate u_drain_mux_gate (
    .clk         (clk),
    .enable      (drain_mux_valid),
    .test_enable (scan_en),
    .gated_clk   (drain_mux_clk)
  );

  always_ff @(posedge drain_mux_clk) begin
    drain_mux_q <= drain_mux;
  end

  isc_clock_gate u_drain_return_gate (
    .clk         (clk),
    .enable      (drain_return_valid),
    .test_enable (scan_en),
    .gated_clk   (drain_return_clk)
  );

  always_ff @(posedge drain_return_clk) begin
    drain_data <= drain_mux_q;
  end

endmodule

module isc_pixel_output
  import isc_pkg::*;
(
  input  logic              clk,
  input  logic              port_rst_n,
  input  logic              core_rst_n,
  input  logic              scan_en,

  input  logic [3:0]        lane_pix_valid,
  input  logic [3:0][29:0]  lane_pix_data,
  input  logic [3:0]        lane_pix_sof,
  input  logic [3:0]        lane_pix_eol,

  output logic              pix_out_valid,
  output logic [119:0]      pix_out_data,
  output logic              pix_out_sof,
  output logic              pix_out_eol,
  input  logic              pix_out_ready,

  output logic              out_pop
);

  localparam int DEPTH = OUTPUT_FIFO_WORDS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int WIDTH = 122;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // collect the four lanes
  logic              collect_valid;
  logic [WIDTH-1:0]  collect_data;
  logic              collect_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= lane_pix_valid[0];
    end
  end

  isc_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (lane_pix_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect_data <= {lane_pix_sof[0], lane_pix_eol[0], lane_pix_data[3], lane_pix_data[2], lane_pix_data[1], lane_pix_data[0]};
  end

  // output fifo
  logic [WIDTH-1:0]             entry_data [DEPTH];
  logic [POINTER_BITS-1:0]      write_pointer;
  logic [DEPTH-1:0]             read_at;
  logic [WIDTH-1:0]             head;
  logic [COUNT_BITS-1:0]        count;
  logic                         load;
  logic                         present;

  assign load = present && (!pix_out_valid || pix_out_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_at <= DEPTH'(1);
      count <= '0;
      present <= 1'b0;
      out_pop <= 1'b0;
    end else begin
      out_pop <= load;
      if (collect_valid) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (load) begin
        read_at <= {read_at[DEPTH-2:0], read_at[DEPTH-1]};
      end
      if (collect_valid && !load) begin
        count <= count + COUNT_BITS'(1);
        present <= 1'b1;
      end else if (!collect_valid && load) begin
        count <= count - COUNT_BITS'(1);
        present <= count != COUNT_BITS'(1);
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic write;

    assign write = collect_valid && (write_pointer == POINTER_BITS'(i));

    isc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] data_q;

    always_ff @(posedge entry_clk) begin
      data_q <= collect_data;
    end

    assign entry_data[i] = data_q;
  end

  // output register
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pix_out_valid <= 1'b0;
    end else begin
      pix_out_valid <= present || (pix_out_valid && !pix_out_ready);
    end
  end

  isc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({WIDTH{read_at[i]}} & entry_data[i]);
    end
  end

  always_ff @(posedge output_clk) begin
    pix_out_data <= head[119:0];
  end

  // flags are reset so that no output is unknown after reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pix_out_sof <= 1'b0;
      pix_out_eol <= 1'b0;
    end else if (load) begin
      pix_out_sof <= head[121];
      pix_out_eol <= head[120];
    end
  end

  lanes_in_step : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
    ((lane_pix_valid == 4'b0000) || (lane_pix_valid == 4'b1111))
    && ((lane_pix_valid == 4'b0000) || (lane_pix_sof == 4'b0000) || (lane_pix_sof == 4'b1111))
    && ((lane_pix_valid == 4'b0000) || (lane_pix_eol == 4'b0000) || (lane_pix_eol == 4'b1111)));

  fifo_overflow : assert property (@(posedge clk) disable iff ((port_rst_n !== 1'b1) || (reset_n !== 1'b1))
    !(collect_valid && !load && (count == COUNT_BITS'(DEPTH)))
    && (present == (count != '0)));

endmodule

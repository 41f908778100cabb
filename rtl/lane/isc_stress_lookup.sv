module isc_stress_lookup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             lookup,
  input  logic [2:0][5:0]  lookup_bin,

  input  logic             table_write,
  input  logic [1:0]       table_color,
  input  logic [5:0]       table_bin,
  input  logic [27:0]      table_data,

  input  logic             capture,

  output logic [2:0][9:0]  stress,
  output logic [2:0][8:0]  gain,
  output logic [2:0][8:0]  offset
);

  // macro input registers
  logic access_clk;
  logic [2:0] enable_q;
  logic [2:0] write_q;
  logic [2:0][5:0] address_q;
  logic [27:0] data_q;

  isc_clock_gate u_access_gate (
    .clk(clk),
    .enable(lookup | table_write),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  for (genvar color = 0; color < 3; color++) begin : g_access
    logic selected;

    assign selected = table_write & (table_color == 2'(color));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q[color] <= 1'b0;
        write_q[color] <= 1'b0;
      end
      else begin
        enable_q[color] <= lookup | selected;
        write_q[color] <= selected;
      end
    end

    always_ff @(posedge access_clk) begin
      address_q[color] <= table_write ? table_bin : lookup_bin[color];
    end
  end

  always_ff @(posedge access_clk) begin
    data_q <= table_data;
  end

  // tables
  logic [2:0][27:0] read_data;

  for (genvar color = 0; color < 3; color++) begin : g_table
    isc_sram_64x28 u_table (
      .clk(clk),
      .ce(enable_q[color]),
      .we(write_q[color]),
      .addr(address_q[color]),
      .wd(data_q),
      .rd(read_data[color])
    );
  end

  // macro output register
  logic capture_clk;
  logic [2:0][27:0] entry_q;

  isc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    entry_q <= read_data;
  end

  for (genvar color = 0; color < 3; color++) begin : g_entry
    assign stress[color] = entry_q[color][27:18];
    assign gain[color] = entry_q[color][17:9];
    assign offset[color] = entry_q[color][8:0];
  end

endmodule

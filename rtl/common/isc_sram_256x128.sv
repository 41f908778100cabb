module isc_sram_256x128 (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] ram_rdata;
  logic         read_q;
  logic         rdata_clk;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ce && !we;
    end
  end

  // output register, loaded the cycle after a read
  isc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= ram_rdata;
  end

endmodule

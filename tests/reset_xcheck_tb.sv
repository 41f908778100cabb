module reset_xcheck_tb;

  localparam int RESET_CYCLES = 32;

  int check_cycles = 256;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          pix_in_valid = 1'b0;
  logic [119:0]  pix_in_data = '0;
  logic          pix_in_sof = 1'b0;
  logic          pix_in_eol = 1'b0;
  logic          pix_in_ready;
  logic          pix_out_valid;
  logic [119:0]  pix_out_data;
  logic          pix_out_sof;
  logic          pix_out_eol;
  logic          pix_out_ready = 1'b1;
  logic          fill_valid = 1'b0;
  logic [127:0]  fill_data = '0;
  logic          fill_sof = 1'b0;
  logic          fill_credit;
  logic          drain_valid;
  logic [127:0]  drain_data;
  logic          drain_sof;
  logic          drain_credit = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  isc_top dut (.*);

  always #5 clk = ~clk;

  int first_unknown [string];
  int unknown_cycles [string];

  task automatic sample(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = cycle;
        unknown_cycles[name] = 0;
      end
      unknown_cycles[name]++;
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));

    // the design's assertions see X until the reset pipeline fills, so they start at release
    $assertoff;

    // edge R is the first edge, edge S the one after the last low sample
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    $asserton;

    // cycle 0 is the half cycle between release and edge S, then one sample in each later cycle
    for (int cycle = 0; cycle <= check_cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      sample("pix_in_ready", pix_in_ready, cycle);
      sample("pix_out_valid", pix_out_valid, cycle);
      sample("pix_out_sof", pix_out_sof, cycle);
      sample("pix_out_eol", pix_out_eol, cycle);
      sample("fill_credit", fill_credit, cycle);
      sample("drain_valid", drain_valid, cycle);
      sample("drain_sof", drain_sof, cycle);
      for (int chain = 0; chain < 8; chain++) begin
        sample($sformatf("scan_out[%0d]", chain), scan_out[chain], cycle);
      end
    end

    foreach (first_unknown[name]) begin
      $error("reset_xcheck: %s is X or Z in %0d of %0d cycles after release, first in cycle %0d",
        name, unknown_cycles[name], check_cycles + 1, first_unknown[name]);
    end
    if (first_unknown.size() == 0) begin
      $display("reset_xcheck: PASS, rst_n low for %0d cycles, 15 control outputs known in all %0d cycles after release",
        RESET_CYCLES, check_cycles + 1);
    end else begin
      $display("reset_xcheck: FAIL, %0d control outputs X or Z after release", first_unknown.size());
    end
    $finish;
  end

endmodule

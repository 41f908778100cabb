module reset_xcheck_tb;

  localparam int RESET_CYCLES = 32;
  localparam int READY_AFTER_RELEASE = 9;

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

  string names [$];
  int    unknown [string];
  int    wrong [string];
  int    first_bad [string];
  int    samples [string];
  int    scan_unknown;

  // one sample of a port at an edge against the value the reset table gives there
  task automatic expect_value(string name, logic value, logic expected, int edge_index);
    if (!samples.exists(name)) begin
      names.push_back(name);
      samples[name] = 0;
      unknown[name] = 0;
      wrong[name] = 0;
      first_bad[name] = -1;
    end
    samples[name]++;
    if ($isunknown(value) || value !== expected) begin
      if ($isunknown(value)) begin
        unknown[name]++;
      end else begin
        wrong[name]++;
      end
      if (first_bad[name] < 0) begin
        first_bad[name] = edge_index;
      end
    end
  endtask

  initial begin
    int release_edge;
    int last_edge;
    int failed;

    void'($value$plusargs("cycles=%d", check_cycles));
    release_edge = RESET_CYCLES;
    last_edge = release_edge + check_cycles;

    // the design's assertions see X until the reset pipeline fills, so they start at release
    $assertoff;

    // edge 0 is edge R; a sample taken at the falling edge is what the neighbour samples at the next rising one
    @(posedge clk);
    for (int edge_index = 1; edge_index <= last_edge; edge_index++) begin
      @(negedge clk);
      expect_value("pix_in_ready", pix_in_ready, edge_index >= release_edge + READY_AFTER_RELEASE, edge_index);
      expect_value("pix_out_valid", pix_out_valid, 1'b0, edge_index);
      expect_value("pix_out_sof", pix_out_sof, 1'b0, edge_index);
      expect_value("pix_out_eol", pix_out_eol, 1'b0, edge_index);
      expect_value("fill_credit", fill_credit, 1'b0, edge_index);
      expect_value("drain_valid", drain_valid, 1'b0, edge_index);
      expect_value("drain_sof", drain_sof, 1'b0, edge_index);
      scan_unknown += $isunknown(scan_out);
      if (edge_index == release_edge) begin
        rst_n = 1'b1;
        $asserton;
      end
    end

    failed = 0;
    foreach (names[i]) begin
      if (first_bad[names[i]] >= 0) begin
        $error("reset_xcheck: %s is X or Z at %0d and wrong at %0d of %0d edges, first at edge R+%0d",
          names[i], unknown[names[i]], wrong[names[i]], samples[names[i]], first_bad[names[i]]);
        failed++;
      end
    end
    $display("reset_xcheck: note, scan_out is not in the reset table and is not judged; X or Z at %0d of %0d edges",
      scan_unknown, last_edge);
    if (failed == 0) begin
      $display("reset_xcheck: PASS, rst_n low from edge R to R+%0d, %0d outputs as the reset table gives at every edge from R+1 to S+%0d",
        release_edge - 1, names.size(), check_cycles);
    end else begin
      $display("reset_xcheck: FAIL, %0d of %0d outputs not as the reset table gives", failed, names.size());
    end
    $finish;
  end

endmodule

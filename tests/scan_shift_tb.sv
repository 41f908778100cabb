module scan_shift_tb;

  `include "scan_chains.svh"

  // bits that pass through the whole of the longest chain
  localparam int TAIL = 128;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (.*);

  always #5 clk = ~clk;

  logic [31:0] state [CHAINS];
  bit          sent [CHAINS][$];
  int          early [CHAINS];
  int          wrong [CHAINS];
  int          first_wrong [CHAINS];
  int          checked [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  task automatic send_bits();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit value = next_bit(chain);
      sent[chain].push_back(value);
      scan_in[chain] = value;
    end
  endtask

  initial begin
    int edges;
    int longest;
    int failed;

    longest = 0;
    failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_f491 + 32'h9e37_79b9 * chain;
      first_wrong[chain] = -1;
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    end

    // a bit sent before edge e leaves the chain after edge e + length - 1; before that, the flops still hold X
    send_bits();
    for (edges = 1; edges <= longest + TAIL; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges < LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][edges - LENGTH[chain]] ^ INVERT[chain])) begin
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = edges;
            end
            wrong[chain]++;
          end
        end
      end
      send_bits();
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (early[chain] > 0) begin
        $error("scan_shift: chain %0d gives known bits %0d times before its length of %0d flops",
          chain, early[chain], LENGTH[chain]);
        failed++;
      end else if (wrong[chain] > 0) begin
        $error("scan_shift: chain %0d of %0d flops gives %0d of %0d bits wrong, first after edge %0d",
          chain, LENGTH[chain], wrong[chain], checked[chain], first_wrong[chain]);
        failed++;
      end else begin
        $display("scan_shift: chain %0d passes %0d bits through %0d flops (%s)", chain, checked[chain], LENGTH[chain],
          INVERT[chain] ? "inverting" : "upright");
      end
    end
    if (failed == 0) begin
      $display("scan_shift: PASS, %0d chains shifted with scan_en high", CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule

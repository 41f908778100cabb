module formal_clock (input wire clk);
  reg last = 1'b1;

  // one solver step per clock phase, starting low
  always @($global_clock) begin
    last <= clk;
    assume (clk != last);
  end
endmodule

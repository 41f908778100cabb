module formal_clock (input logic clk);
endmodule

// Netlist with a weak buffer on the clock
module cells_clock_weak (clk_core, pclk, d, q);
  input clk_core;
  input pclk;
  input d;
  output q;
  wire clk_buffered;
  wire clk_strong;
  sg13g2_buf_2 u_weak (.A(clk_core), .X(clk_buffered));
  sg13g2_buf_8 u_strong (.A(clk_buffered), .X(clk_strong));
  sg13g2_dfrbpq_2 u_flop (.CLK(clk_strong), .D(d), .RESET_B(pclk), .Q(q));
endmodule

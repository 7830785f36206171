// Netlist with one removed cell
module cells_removed (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire n1;
  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(n1));
  sg13g2_a21oi_1 u_andor (.A1(n1), .A2(c), .B1(a), .Y(y));
endmodule

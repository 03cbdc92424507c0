// Patched netlist whose y_reg reads a latch that the frozen netlist lacks
module tiny (clk, rst_n, a, b, c, y, z);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire a_q;
  wire b_q;
  wire c_q;
  wire d_q;
  wire l_q;
  wire both;
  wire either;
  wire gated;

  sg13g2_dfrbpq_1 \a_reg$_DFF_PN0_ (.CLK(clk), .D(a), .Q(a_q), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \b_reg$_DFF_PN0_ (.CLK(clk), .D(b), .Q(b_q), .RESET_B(rst_n));
  sg13g2_dlhq_1 \l_latch$_DLATCH_P_ (.GATE(a_q), .D(c), .Q(l_q));
  sg13g2_and2_1 _40_ (.A(a_q), .B(l_q), .X(both));
  sg13g2_dfrbpq_1 \y_reg$_DFF_PN0_ (.CLK(clk), .D(both), .Q(y), .RESET_B(rst_n));
  sg13g2_and2_1 _41_ (.A(a_q), .B(b_q), .X(either));
  sg13g2_dfrbpq_1 \z_reg$_DFF_PN0_ (.CLK(clk), .D(either), .Q(z), .RESET_B(rst_n));

  sg13g2_lgcp_1 _30_ (.CLK(clk), .GATE(a_q), .GCLK(gated));
  sg13g2_dfrbpq_1 \c_reg$_DFF_PN0_ (.CLK(gated), .D(c), .Q(c_q), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \d_reg$_DFF_PN0_ (.CLK(gated), .D(c_q), .Q(d_q), .RESET_B(rst_n));
endmodule

// Patched netlist: a new register m_reg holds y_reg, and z_reg takes an OR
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
  wire m_q;
  wire m_n;
  wire m_d;
  wire m_b;
  wire one;
  wire both;
  wire held;
  wire either;
  wire gated;

  sg13g2_dfrbpq_1 \a_reg$_DFF_PN0_ (.CLK(clk), .D(a), .Q(a_q), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \b_reg$_DFF_PN0_ (.CLK(clk), .D(b), .Q(b_q), .RESET_B(rst_n));
  sg13g2_and2_1 _40_ (.A(a_q), .B(b_q), .X(both));
  sg13g2_inv_1 _41_ (.A(m_q), .Y(m_n));
  sg13g2_and2_1 _42_ (.A(both), .B(m_n), .X(held));
  sg13g2_dfrbpq_1 \y_reg$_DFF_PN0_ (.CLK(clk), .D(held), .Q(y), .RESET_B(rst_n));
  sg13g2_or2_1 _43_ (.A(a_q), .B(b_q), .X(either));
  sg13g2_dfrbpq_1 \z_reg$_DFF_PN0_ (.CLK(clk), .D(either), .Q(z), .RESET_B(rst_n));

  sg13g2_lgcp_1 _30_ (.CLK(clk), .GATE(a_q), .GCLK(gated));
  sg13g2_dfrbpq_1 \c_reg$_DFF_PN0_ (.CLK(gated), .D(c), .Q(c_q), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \d_reg$_DFF_PN0_ (.CLK(gated), .D(c_q), .Q(d_q), .RESET_B(rst_n));

  sg13g2_xor2_1 _44_ (.A(c_q), .B(b_q), .X(m_d));
  sg13g2_buf_1 _45_ (.A(m_d), .X(m_b));
  sg13g2_tiehi _46_ (.L_HI(one));
  sg13g2_dfrbpq_1 \m_reg$_DFF_P_ (.CLK(gated), .D(m_b), .Q(m_q), .RESET_B(one));
endmodule

// Stage with a register behind its input and a register on its own output
module stage (clk, rst_n, a, o);
  input clk;
  input rst_n;
  input a;
  output o;
  wire a_q;
  sg13g2_dfrbpq_1 r_in (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(a_q));
  sg13g2_buf_1 u_drv (.A(a_q), .X(o));
  sg13g2_dfrbpq_1 r_back (.CLK(clk), .D(o), .RESET_B(rst_n), .Q());
endmodule

// Pair whose two outputs share one driver
module pair (clk, rst_n, a, o1, o2);
  input clk;
  input rst_n;
  input a;
  output o1;
  output o2;
  wire p_q;
  sg13g2_dfrbpq_1 r_p (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(p_q));
  sg13g2_buf_1 u_drv (.A(p_q), .X(o1));
  assign o2 = o1;
endmodule

// Net n1 loads the stage input and a register beside it, the stage output loads a register
// and the port y, and each pair output loads a register of its own
module through_hier (clk, rst_n, d, y);
  input clk;
  input rst_n;
  input d;
  output y;
  wire n1;
  wire n_one;
  wire n_two;
  sg13g2_dfrbpq_1 r_src (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(n1));
  stage u_s (.clk(clk), .rst_n(rst_n), .a(n1), .o(y));
  sg13g2_dfrbpq_1 r_side (.CLK(clk), .D(n1), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 r_out (.CLK(clk), .D(y), .RESET_B(rst_n), .Q());
  pair u_p (.clk(clk), .rst_n(rst_n), .a(d), .o1(n_one), .o2(n_two));
  sg13g2_dfrbpq_1 r_one (.CLK(clk), .D(n_one), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 r_two (.CLK(clk), .D(n_two), .RESET_B(rst_n), .Q());
endmodule

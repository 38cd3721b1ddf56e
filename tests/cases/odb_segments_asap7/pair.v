// Two pins of one module on one net
module pair (ca, cb, da, db, q);
  input ca;
  input cb;
  input da;
  input db;
  output [1:0] q;
  DFFHQNx1_ASAP7_75t_R ra (.CLK(ca), .D(da), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R rb (.CLK(cb), .D(db), .QN(q[1]));
endmodule

module mid (clk, x, q, qa, qb);
  input clk;
  input x;
  output [1:0] q;
  output qa;
  output qb;
  wire w;
  INVx1_ASAP7_75t_R u_inv (.A(x), .Y(w));
  pair u_p (.ca(clk), .cb(clk), .da(w), .db(w), .q(q));
  assign qa = w;
  assign qb = w;
endmodule

module top6 (clk, x, q, ya, yb);
  input clk;
  input x;
  output [1:0] q;
  output ya;
  output yb;
  wire qa, qb;
  mid u_m (.clk(clk), .x(x), .q(q), .qa(qa), .qb(qb));
  BUFx2_ASAP7_75t_R u_oa (.A(qa), .Y(ya));
  BUFx2_ASAP7_75t_R u_ob (.A(qb), .Y(yb));
endmodule

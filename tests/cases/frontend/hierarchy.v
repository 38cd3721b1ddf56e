module leaf (a, y, \e.sc[1] );
  input a;
  output y;
  output \e.sc[1] ;
  wire n1;
  INVx1_ASAP7_75t_R u_i (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R \sync_q_reg[0]  (.A(n1), .Y(y));
  BUFx2_ASAP7_75t_R b (.A(n1), .Y(\e.sc[1] ));
endmodule
module mid (i, o, o2);
  input i;
  output [1:0] o;
  output o2;
  wire t;
  leaf u_b (.a(i), .y(t), .\e.sc[1] (o2));
  leaf \u.c[2]  (.a(t), .y(o[0]), .\e.sc[1] ());
  assign o[1] = t;
endmodule
module top (in, out, out2);
  input in;
  output [1:0] out;
  output out2;
  mid u_a (.i(in), .o(out), .o2(out2));
endmodule

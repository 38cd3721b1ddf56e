// Netlist with a missing semicolon
module syntax_error (a, y);
  input a;
  output y;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y))
  BUFx2_ASAP7_75t_R u_buf (.A(a), .Y());
endmodule

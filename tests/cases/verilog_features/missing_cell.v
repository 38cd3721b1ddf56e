// Netlist with a cell that no Liberty file defines
module missing_cell (a, y);
  input a;
  output y;
  wire n1;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  NOSUCHCELLx1_ASAP7_75t_R u_bad (.A(n1), .Y(y));
endmodule

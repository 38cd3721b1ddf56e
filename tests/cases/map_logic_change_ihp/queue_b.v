// Address queue, revision B, IHP SG13G2
module addr_queue (clk_core, rst_n, cg_bypass, push, wdata, rd_idx, rdata);
  input clk_core, rst_n, cg_bypass, push;
  input [3:0] wdata;
  input [2:0] rd_idx;
  output [3:0] rdata;
  wire q_gclk, q_clk, w1_inc, w2_inc;
  wire [2:0] wptr, wptr_n, wptr_d;
  wire [7:0] we;
  wire [3:0] e0_q, e0_d;
  wire [3:0] e1_q, e1_d;
  wire [3:0] e2_q, e2_d;
  wire [3:0] e3_q, e3_d;
  wire [3:0] e4_q, e4_d;
  wire [3:0] e5_q, e5_d;
  wire [3:0] e6_q, e6_d;
  wire [3:0] e7_q, e7_d;
  wire [3:0] rd_lo, rd_hi;

  // entry clock, gated on push, with a bypass
  sg13g2_lgcp_1 u_q_icg (.CLK(clk_core), .GATE(push), .GCLK(q_gclk));
  sg13g2_mux2_1 u_q_byp (.A0(q_gclk), .A1(clk_core), .S(cg_bypass), .X(q_clk));

  // write pointer
  sg13g2_xor2_1 u_w0_xor (.A(wptr[0]), .B(push), .X(wptr_d[0]));
  sg13g2_and2_1 u_w1_and (.A(wptr[0]), .B(push), .X(w1_inc));
  sg13g2_xor2_1 u_w1_xor (.A(wptr[1]), .B(w1_inc), .X(wptr_d[1]));
  sg13g2_and2_1 u_w2_and (.A(wptr[1]), .B(w1_inc), .X(w2_inc));
  sg13g2_xor2_1 u_w2_xor (.A(wptr[2]), .B(w2_inc), .X(wptr_d[2]));
  sg13g2_dfrbpq_1 \wptr_q[0]$_DFF_PN0_  (.CLK(clk_core), .D(wptr_d[0]), .RESET_B(rst_n),
      .Q(wptr[0]));
  sg13g2_inv_1 \u_wptr_inv[0]  (.A(wptr[0]), .Y(wptr_n[0]));
  sg13g2_dfrbpq_1 \wptr_q[1]$_DFF_PN0_  (.CLK(clk_core), .D(wptr_d[1]), .RESET_B(rst_n),
      .Q(wptr[1]));
  sg13g2_inv_1 \u_wptr_inv[1]  (.A(wptr[1]), .Y(wptr_n[1]));
  sg13g2_dfrbpq_1 \wptr_q[2]$_DFF_PN0_  (.CLK(clk_core), .D(wptr_d[2]), .RESET_B(rst_n),
      .Q(wptr[2]));
  sg13g2_inv_1 \u_wptr_inv[2]  (.A(wptr[2]), .Y(wptr_n[2]));

  // entry write enables
  sg13g2_and4_1 \u_we[0]  (.A(push), .B(wptr_n[0]), .C(wptr_n[1]), .D(wptr_n[2]), .X(we[0]));
  sg13g2_and4_1 \u_we[1]  (.A(push), .B(wptr[0]), .C(wptr_n[1]), .D(wptr_n[2]), .X(we[1]));
  sg13g2_and4_1 \u_we[2]  (.A(push), .B(wptr_n[0]), .C(wptr[1]), .D(wptr_n[2]), .X(we[2]));
  sg13g2_and4_1 \u_we[3]  (.A(push), .B(wptr[0]), .C(wptr[1]), .D(wptr_n[2]), .X(we[3]));
  sg13g2_and4_1 \u_we[4]  (.A(push), .B(wptr_n[0]), .C(wptr_n[1]), .D(wptr[2]), .X(we[4]));
  sg13g2_and4_1 \u_we[5]  (.A(push), .B(wptr[0]), .C(wptr_n[1]), .D(wptr[2]), .X(we[5]));
  sg13g2_and4_1 \u_we[6]  (.A(push), .B(wptr_n[0]), .C(wptr[1]), .D(wptr[2]), .X(we[6]));
  sg13g2_and4_1 \u_we[7]  (.A(push), .B(wptr[0]), .C(wptr[1]), .D(wptr[2]), .X(we[7]));

  // entries
  sg13g2_mux2_1 \u_e0_mux[0]  (.A0(e0_q[0]), .A1(wdata[0]), .S(we[0]), .X(e0_d[0]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[0][0]$_DFFE_PN0P_  (.CLK(q_clk), .D(e0_d[0]), .RESET_B(rst_n),
      .Q(e0_q[0]));
  sg13g2_mux2_1 \u_e0_mux[1]  (.A0(e0_q[1]), .A1(wdata[1]), .S(we[0]), .X(e0_d[1]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[0][1]$_DFFE_PN0P_  (.CLK(q_clk), .D(e0_d[1]), .RESET_B(rst_n),
      .Q(e0_q[1]));
  sg13g2_mux2_1 \u_e0_mux[2]  (.A0(e0_q[2]), .A1(wdata[2]), .S(we[0]), .X(e0_d[2]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[0][2]$_DFFE_PN0P_  (.CLK(q_clk), .D(e0_d[2]), .RESET_B(rst_n),
      .Q(e0_q[2]));
  sg13g2_mux2_1 \u_e0_mux[3]  (.A0(e0_q[3]), .A1(wdata[3]), .S(we[0]), .X(e0_d[3]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[0][3]$_DFFE_PN0P_  (.CLK(q_clk), .D(e0_d[3]), .RESET_B(rst_n),
      .Q(e0_q[3]));
  sg13g2_mux2_1 \u_e1_mux[0]  (.A0(e1_q[0]), .A1(wdata[0]), .S(we[1]), .X(e1_d[0]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[1][0]$_DFFE_PN0P_  (.CLK(q_clk), .D(e1_d[0]), .RESET_B(rst_n),
      .Q(e1_q[0]));
  sg13g2_mux2_1 \u_e1_mux[1]  (.A0(e1_q[1]), .A1(wdata[1]), .S(we[1]), .X(e1_d[1]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[1][1]$_DFFE_PN0P_  (.CLK(q_clk), .D(e1_d[1]), .RESET_B(rst_n),
      .Q(e1_q[1]));
  sg13g2_mux2_1 \u_e1_mux[2]  (.A0(e1_q[2]), .A1(wdata[2]), .S(we[1]), .X(e1_d[2]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[1][2]$_DFFE_PN0P_  (.CLK(q_clk), .D(e1_d[2]), .RESET_B(rst_n),
      .Q(e1_q[2]));
  sg13g2_mux2_1 \u_e1_mux[3]  (.A0(e1_q[3]), .A1(wdata[3]), .S(we[1]), .X(e1_d[3]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[1][3]$_DFFE_PN0P_  (.CLK(q_clk), .D(e1_d[3]), .RESET_B(rst_n),
      .Q(e1_q[3]));
  sg13g2_mux2_1 \u_e2_mux[0]  (.A0(e2_q[0]), .A1(wdata[0]), .S(we[2]), .X(e2_d[0]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[2][0]$_DFFE_PN0P_  (.CLK(q_clk), .D(e2_d[0]), .RESET_B(rst_n),
      .Q(e2_q[0]));
  sg13g2_mux2_1 \u_e2_mux[1]  (.A0(e2_q[1]), .A1(wdata[1]), .S(we[2]), .X(e2_d[1]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[2][1]$_DFFE_PN0P_  (.CLK(q_clk), .D(e2_d[1]), .RESET_B(rst_n),
      .Q(e2_q[1]));
  sg13g2_mux2_1 \u_e2_mux[2]  (.A0(e2_q[2]), .A1(wdata[2]), .S(we[2]), .X(e2_d[2]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[2][2]$_DFFE_PN0P_  (.CLK(q_clk), .D(e2_d[2]), .RESET_B(rst_n),
      .Q(e2_q[2]));
  sg13g2_mux2_1 \u_e2_mux[3]  (.A0(e2_q[3]), .A1(wdata[3]), .S(we[2]), .X(e2_d[3]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[2][3]$_DFFE_PN0P_  (.CLK(q_clk), .D(e2_d[3]), .RESET_B(rst_n),
      .Q(e2_q[3]));
  sg13g2_mux2_1 \u_e3_mux[0]  (.A0(e3_q[0]), .A1(wdata[0]), .S(we[3]), .X(e3_d[0]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[3][0]$_DFFE_PN0P_  (.CLK(q_clk), .D(e3_d[0]), .RESET_B(rst_n),
      .Q(e3_q[0]));
  sg13g2_mux2_1 \u_e3_mux[1]  (.A0(e3_q[1]), .A1(wdata[1]), .S(we[3]), .X(e3_d[1]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[3][1]$_DFFE_PN0P_  (.CLK(q_clk), .D(e3_d[1]), .RESET_B(rst_n),
      .Q(e3_q[1]));
  sg13g2_mux2_1 \u_e3_mux[2]  (.A0(e3_q[2]), .A1(wdata[2]), .S(we[3]), .X(e3_d[2]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[3][2]$_DFFE_PN0P_  (.CLK(q_clk), .D(e3_d[2]), .RESET_B(rst_n),
      .Q(e3_q[2]));
  sg13g2_mux2_1 \u_e3_mux[3]  (.A0(e3_q[3]), .A1(wdata[3]), .S(we[3]), .X(e3_d[3]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[3][3]$_DFFE_PN0P_  (.CLK(q_clk), .D(e3_d[3]), .RESET_B(rst_n),
      .Q(e3_q[3]));
  sg13g2_mux2_1 \u_e4_mux[0]  (.A0(e4_q[0]), .A1(wdata[0]), .S(we[4]), .X(e4_d[0]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[4][0]$_DFFE_PN0P_  (.CLK(q_clk), .D(e4_d[0]), .RESET_B(rst_n),
      .Q(e4_q[0]));
  sg13g2_mux2_1 \u_e4_mux[1]  (.A0(e4_q[1]), .A1(wdata[1]), .S(we[4]), .X(e4_d[1]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[4][1]$_DFFE_PN0P_  (.CLK(q_clk), .D(e4_d[1]), .RESET_B(rst_n),
      .Q(e4_q[1]));
  sg13g2_mux2_1 \u_e4_mux[2]  (.A0(e4_q[2]), .A1(wdata[2]), .S(we[4]), .X(e4_d[2]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[4][2]$_DFFE_PN0P_  (.CLK(q_clk), .D(e4_d[2]), .RESET_B(rst_n),
      .Q(e4_q[2]));
  sg13g2_mux2_1 \u_e4_mux[3]  (.A0(e4_q[3]), .A1(wdata[3]), .S(we[4]), .X(e4_d[3]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[4][3]$_DFFE_PN0P_  (.CLK(q_clk), .D(e4_d[3]), .RESET_B(rst_n),
      .Q(e4_q[3]));
  sg13g2_mux2_1 \u_e5_mux[0]  (.A0(e5_q[0]), .A1(wdata[0]), .S(we[5]), .X(e5_d[0]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[5][0]$_DFFE_PN0P_  (.CLK(q_clk), .D(e5_d[0]), .RESET_B(rst_n),
      .Q(e5_q[0]));
  sg13g2_mux2_1 \u_e5_mux[1]  (.A0(e5_q[1]), .A1(wdata[1]), .S(we[5]), .X(e5_d[1]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[5][1]$_DFFE_PN0P_  (.CLK(q_clk), .D(e5_d[1]), .RESET_B(rst_n),
      .Q(e5_q[1]));
  sg13g2_mux2_1 \u_e5_mux[2]  (.A0(e5_q[2]), .A1(wdata[2]), .S(we[5]), .X(e5_d[2]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[5][2]$_DFFE_PN0P_  (.CLK(q_clk), .D(e5_d[2]), .RESET_B(rst_n),
      .Q(e5_q[2]));
  sg13g2_mux2_1 \u_e5_mux[3]  (.A0(e5_q[3]), .A1(wdata[3]), .S(we[5]), .X(e5_d[3]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[5][3]$_DFFE_PN0P_  (.CLK(q_clk), .D(e5_d[3]), .RESET_B(rst_n),
      .Q(e5_q[3]));
  sg13g2_mux2_1 \u_e6_mux[0]  (.A0(e6_q[0]), .A1(wdata[0]), .S(we[6]), .X(e6_d[0]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[6][0]$_DFFE_PN0P_  (.CLK(q_clk), .D(e6_d[0]), .RESET_B(rst_n),
      .Q(e6_q[0]));
  sg13g2_mux2_1 \u_e6_mux[1]  (.A0(e6_q[1]), .A1(wdata[1]), .S(we[6]), .X(e6_d[1]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[6][1]$_DFFE_PN0P_  (.CLK(q_clk), .D(e6_d[1]), .RESET_B(rst_n),
      .Q(e6_q[1]));
  sg13g2_mux2_1 \u_e6_mux[2]  (.A0(e6_q[2]), .A1(wdata[2]), .S(we[6]), .X(e6_d[2]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[6][2]$_DFFE_PN0P_  (.CLK(q_clk), .D(e6_d[2]), .RESET_B(rst_n),
      .Q(e6_q[2]));
  sg13g2_mux2_1 \u_e6_mux[3]  (.A0(e6_q[3]), .A1(wdata[3]), .S(we[6]), .X(e6_d[3]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[6][3]$_DFFE_PN0P_  (.CLK(q_clk), .D(e6_d[3]), .RESET_B(rst_n),
      .Q(e6_q[3]));
  sg13g2_mux2_1 \u_e7_mux[0]  (.A0(e7_q[0]), .A1(wdata[0]), .S(we[7]), .X(e7_d[0]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[7][0]$_DFFE_PN0P_  (.CLK(q_clk), .D(e7_d[0]), .RESET_B(rst_n),
      .Q(e7_q[0]));
  sg13g2_mux2_1 \u_e7_mux[1]  (.A0(e7_q[1]), .A1(wdata[1]), .S(we[7]), .X(e7_d[1]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[7][1]$_DFFE_PN0P_  (.CLK(q_clk), .D(e7_d[1]), .RESET_B(rst_n),
      .Q(e7_q[1]));
  sg13g2_mux2_1 \u_e7_mux[2]  (.A0(e7_q[2]), .A1(wdata[2]), .S(we[7]), .X(e7_d[2]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[7][2]$_DFFE_PN0P_  (.CLK(q_clk), .D(e7_d[2]), .RESET_B(rst_n),
      .Q(e7_q[2]));
  sg13g2_mux2_1 \u_e7_mux[3]  (.A0(e7_q[3]), .A1(wdata[3]), .S(we[7]), .X(e7_d[3]));
  sg13g2_dfrbpq_1 \q_entry_addr_q[7][3]$_DFFE_PN0P_  (.CLK(q_clk), .D(e7_d[3]), .RESET_B(rst_n),
      .Q(e7_q[3]));

  // read select
  sg13g2_mux4_1 \u_rd_lo[0]  (.A0(e0_q[0]), .A1(e1_q[0]), .A2(e2_q[0]), .A3(e3_q[0]),
      .S0(rd_idx[0]), .S1(rd_idx[1]), .X(rd_lo[0]));
  sg13g2_mux4_1 \u_rd_hi[0]  (.A0(e4_q[0]), .A1(e5_q[0]), .A2(e6_q[0]), .A3(e7_q[0]),
      .S0(rd_idx[0]), .S1(rd_idx[1]), .X(rd_hi[0]));
  sg13g2_mux2_1 \u_rd[0]  (.A0(rd_lo[0]), .A1(rd_hi[0]), .S(rd_idx[2]), .X(rdata[0]));
  sg13g2_mux4_1 \u_rd_lo[1]  (.A0(e0_q[1]), .A1(e1_q[1]), .A2(e2_q[1]), .A3(e3_q[1]),
      .S0(rd_idx[0]), .S1(rd_idx[1]), .X(rd_lo[1]));
  sg13g2_mux4_1 \u_rd_hi[1]  (.A0(e4_q[1]), .A1(e5_q[1]), .A2(e6_q[1]), .A3(e7_q[1]),
      .S0(rd_idx[0]), .S1(rd_idx[1]), .X(rd_hi[1]));
  sg13g2_mux2_1 \u_rd[1]  (.A0(rd_lo[1]), .A1(rd_hi[1]), .S(rd_idx[2]), .X(rdata[1]));
  sg13g2_mux4_1 \u_rd_lo[2]  (.A0(e0_q[2]), .A1(e1_q[2]), .A2(e2_q[2]), .A3(e3_q[2]),
      .S0(rd_idx[0]), .S1(rd_idx[1]), .X(rd_lo[2]));
  sg13g2_mux4_1 \u_rd_hi[2]  (.A0(e4_q[2]), .A1(e5_q[2]), .A2(e6_q[2]), .A3(e7_q[2]),
      .S0(rd_idx[0]), .S1(rd_idx[1]), .X(rd_hi[2]));
  sg13g2_mux2_1 \u_rd[2]  (.A0(rd_lo[2]), .A1(rd_hi[2]), .S(rd_idx[2]), .X(rdata[2]));
  sg13g2_mux4_1 \u_rd_lo[3]  (.A0(e0_q[3]), .A1(e1_q[3]), .A2(e2_q[3]), .A3(e3_q[3]),
      .S0(rd_idx[0]), .S1(rd_idx[1]), .X(rd_lo[3]));
  sg13g2_mux4_1 \u_rd_hi[3]  (.A0(e4_q[3]), .A1(e5_q[3]), .A2(e6_q[3]), .A3(e7_q[3]),
      .S0(rd_idx[0]), .S1(rd_idx[1]), .X(rd_hi[3]));
  sg13g2_mux2_1 \u_rd[3]  (.A0(rd_lo[3]), .A1(rd_hi[3]), .S(rd_idx[2]), .X(rdata[3]));
endmodule

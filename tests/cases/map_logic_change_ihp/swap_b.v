// Read buffer, revision B, IHP SG13G2
module rd_buffer (clk_core, rst_n, fill, fill_idx, fill_data, rd_idx, rdata, head, spill);
  input clk_core, rst_n, fill;
  input [1:0] fill_idx, fill_data, rd_idx;
  output [1:0] rdata, head, spill;
  wire [1:0] fill_idx_n;
  wire [3:0] we;
  wire [1:0] s0_q, s0_d;
  wire [1:0] s1_q, s1_d;
  wire [1:0] s2_q, s2_d;
  wire [1:0] s3_q, s3_d;

  // slot write enables
  sg13g2_inv_1 \u_idx_inv[0]  (.A(fill_idx[0]), .Y(fill_idx_n[0]));
  sg13g2_inv_1 \u_idx_inv[1]  (.A(fill_idx[1]), .Y(fill_idx_n[1]));
  sg13g2_and3_1 \u_we[0]  (.A(fill), .B(fill_idx[0]), .C(fill_idx_n[1]), .X(we[0]));
  sg13g2_and3_1 \u_we[1]  (.A(fill), .B(fill_idx_n[0]), .C(fill_idx_n[1]), .X(we[1]));
  sg13g2_and3_1 \u_we[2]  (.A(fill), .B(fill_idx_n[0]), .C(fill_idx[1]), .X(we[2]));
  sg13g2_and3_1 \u_we[3]  (.A(fill), .B(fill_idx[0]), .C(fill_idx[1]), .X(we[3]));

  // slots
  sg13g2_mux2_1 \u_s0_mux[0]  (.A0(s0_q[0]), .A1(fill_data[0]), .S(we[0]), .X(s0_d[0]));
  sg13g2_dfrbpq_1 \rd_slot_q[0][0]$_DFFE_PN0P_  (.CLK(clk_core), .D(s0_d[0]), .RESET_B(rst_n),
      .Q(s0_q[0]));
  sg13g2_mux2_1 \u_s0_mux[1]  (.A0(s0_q[1]), .A1(fill_data[1]), .S(we[0]), .X(s0_d[1]));
  sg13g2_dfrbpq_1 \rd_slot_q[0][1]$_DFFE_PN0P_  (.CLK(clk_core), .D(s0_d[1]), .RESET_B(rst_n),
      .Q(s0_q[1]));
  sg13g2_mux2_1 \u_s1_mux[0]  (.A0(s1_q[0]), .A1(fill_data[0]), .S(we[1]), .X(s1_d[0]));
  sg13g2_dfrbpq_1 \rd_slot_q[1][0]$_DFFE_PN0P_  (.CLK(clk_core), .D(s1_d[0]), .RESET_B(rst_n),
      .Q(s1_q[0]));
  sg13g2_mux2_1 \u_s1_mux[1]  (.A0(s1_q[1]), .A1(fill_data[1]), .S(we[1]), .X(s1_d[1]));
  sg13g2_dfrbpq_1 \rd_slot_q[1][1]$_DFFE_PN0P_  (.CLK(clk_core), .D(s1_d[1]), .RESET_B(rst_n),
      .Q(s1_q[1]));
  sg13g2_mux2_1 \u_s2_mux[0]  (.A0(s2_q[0]), .A1(fill_data[0]), .S(we[2]), .X(s2_d[0]));
  sg13g2_dfrbpq_1 \rd_slot_q[2][0]$_DFFE_PN0P_  (.CLK(clk_core), .D(s2_d[0]), .RESET_B(rst_n),
      .Q(s2_q[0]));
  sg13g2_mux2_1 \u_s2_mux[1]  (.A0(s2_q[1]), .A1(fill_data[1]), .S(we[2]), .X(s2_d[1]));
  sg13g2_dfrbpq_1 \rd_slot_q[2][1]$_DFFE_PN0P_  (.CLK(clk_core), .D(s2_d[1]), .RESET_B(rst_n),
      .Q(s2_q[1]));
  sg13g2_mux2_1 \u_s3_mux[0]  (.A0(s3_q[0]), .A1(fill_data[0]), .S(we[3]), .X(s3_d[0]));
  sg13g2_dfrbpq_1 \rd_slot_q[3][0]$_DFFE_PN0P_  (.CLK(clk_core), .D(s3_d[0]), .RESET_B(rst_n),
      .Q(s3_q[0]));
  sg13g2_mux2_1 \u_s3_mux[1]  (.A0(s3_q[1]), .A1(fill_data[1]), .S(we[3]), .X(s3_d[1]));
  sg13g2_dfrbpq_1 \rd_slot_q[3][1]$_DFFE_PN0P_  (.CLK(clk_core), .D(s3_d[1]), .RESET_B(rst_n),
      .Q(s3_q[1]));

  // read select, head and spill copies
  sg13g2_mux4_1 \u_rd[0]  (.A0(s1_q[0]), .A1(s0_q[0]), .A2(s2_q[0]), .A3(s3_q[0]),
      .S0(rd_idx[0]), .S1(rd_idx[1]), .X(rdata[0]));
  sg13g2_dfrbpq_1 \peek_q[0]$_DFF_PN0_  (.CLK(clk_core), .D(s1_q[0]), .RESET_B(rst_n),
      .Q(head[0]));
  sg13g2_dfrbpq_1 \spill_q[0]$_DFF_PN0_  (.CLK(clk_core), .D(s0_q[0]), .RESET_B(rst_n),
      .Q(spill[0]));
  sg13g2_mux4_1 \u_rd[1]  (.A0(s1_q[1]), .A1(s0_q[1]), .A2(s2_q[1]), .A3(s3_q[1]),
      .S0(rd_idx[0]), .S1(rd_idx[1]), .X(rdata[1]));
  sg13g2_dfrbpq_1 \peek_q[1]$_DFF_PN0_  (.CLK(clk_core), .D(s1_q[1]), .RESET_B(rst_n),
      .Q(head[1]));
  sg13g2_dfrbpq_1 \spill_q[1]$_DFF_PN0_  (.CLK(clk_core), .D(s0_q[1]), .RESET_B(rst_n),
      .Q(spill[1]));
endmodule

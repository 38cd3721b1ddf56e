// Request registers, revision B, IHP SG13G2
module req_issue (clk_core, rst_n, req_valid, req_data, mem_req_ready, mem_ack,
                  mem_req_data, mem_req_valid, req_tgl);
  input clk_core, rst_n, req_valid, mem_req_ready, mem_ack;
  input [7:0] req_data;
  output [7:0] mem_req_data;
  output mem_req_valid, req_tgl;
  wire req_fire, ack_n, pend_d, tgl_d;
  wire [7:0] req_d;

  sg13g2_and2_1 u_fire (.A(req_valid), .B(mem_req_ready), .X(req_fire));

  // request data, loaded on every valid request
  sg13g2_mux2_1 \u_req_mux[0]  (.A0(mem_req_data[0]), .A1(req_data[0]), .S(req_valid),
      .X(req_d[0]));
  sg13g2_dfrbpq_1 \req_q[0]$_DFFE_PN0P_  (.CLK(clk_core), .D(req_d[0]), .RESET_B(rst_n),
      .Q(mem_req_data[0]));
  sg13g2_mux2_1 \u_req_mux[1]  (.A0(mem_req_data[1]), .A1(req_data[1]), .S(req_valid),
      .X(req_d[1]));
  sg13g2_dfrbpq_1 \req_q[1]$_DFFE_PN0P_  (.CLK(clk_core), .D(req_d[1]), .RESET_B(rst_n),
      .Q(mem_req_data[1]));
  sg13g2_mux2_1 \u_req_mux[2]  (.A0(mem_req_data[2]), .A1(req_data[2]), .S(req_valid),
      .X(req_d[2]));
  sg13g2_dfrbpq_1 \req_q[2]$_DFFE_PN0P_  (.CLK(clk_core), .D(req_d[2]), .RESET_B(rst_n),
      .Q(mem_req_data[2]));
  sg13g2_mux2_1 \u_req_mux[3]  (.A0(mem_req_data[3]), .A1(req_data[3]), .S(req_valid),
      .X(req_d[3]));
  sg13g2_dfrbpq_1 \req_q[3]$_DFFE_PN0P_  (.CLK(clk_core), .D(req_d[3]), .RESET_B(rst_n),
      .Q(mem_req_data[3]));
  sg13g2_mux2_1 \u_req_mux[4]  (.A0(mem_req_data[4]), .A1(req_data[4]), .S(req_valid),
      .X(req_d[4]));
  sg13g2_dfrbpq_1 \req_q[4]$_DFFE_PN0P_  (.CLK(clk_core), .D(req_d[4]), .RESET_B(rst_n),
      .Q(mem_req_data[4]));
  sg13g2_mux2_1 \u_req_mux[5]  (.A0(mem_req_data[5]), .A1(req_data[5]), .S(req_valid),
      .X(req_d[5]));
  sg13g2_dfrbpq_1 \req_q[5]$_DFFE_PN0P_  (.CLK(clk_core), .D(req_d[5]), .RESET_B(rst_n),
      .Q(mem_req_data[5]));
  sg13g2_mux2_1 \u_req_mux[6]  (.A0(mem_req_data[6]), .A1(req_data[6]), .S(req_valid),
      .X(req_d[6]));
  sg13g2_dfrbpq_1 \req_q[6]$_DFFE_PN0P_  (.CLK(clk_core), .D(req_d[6]), .RESET_B(rst_n),
      .Q(mem_req_data[6]));
  sg13g2_mux2_1 \u_req_mux[7]  (.A0(mem_req_data[7]), .A1(req_data[7]), .S(req_valid),
      .X(req_d[7]));
  sg13g2_dfrbpq_1 \req_q[7]$_DFFE_PN0P_  (.CLK(clk_core), .D(req_d[7]), .RESET_B(rst_n),
      .Q(mem_req_data[7]));

  // pending until memory acknowledges
  sg13g2_inv_1 u_ack_inv (.A(mem_ack), .Y(ack_n));
  sg13g2_a21o_1 u_pend_or (.A1(mem_req_valid), .A2(ack_n), .B1(req_valid), .X(pend_d));
  sg13g2_dfrbpq_1 \req_pend_q$_DFF_PN0_  (.CLK(clk_core), .D(pend_d), .RESET_B(rst_n),
      .Q(mem_req_valid));

  // issue toggle, flipped when memory takes a request
  sg13g2_xor2_1 u_tgl_xor (.A(req_tgl), .B(req_fire), .X(tgl_d));
  sg13g2_dfrbpq_1 \issue_tgl_q$_DFF_PN0_  (.CLK(clk_core), .D(tgl_d), .RESET_B(rst_n),
      .Q(req_tgl));
endmodule

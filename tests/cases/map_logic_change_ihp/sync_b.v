// Response synchronizer, revision B, IHP SG13G2
module rsp_sync (clk_mem, clk_core, rst_mem_n, rst_core_n, mem_valid, mem_rdata, core_rsp,
                 core_rsp_valid);
  input clk_mem, clk_core, rst_mem_n, rst_core_n, mem_valid;
  input [3:0] mem_rdata;
  output [3:0] core_rsp;
  output core_rsp_valid;
  wire rsp_valid, meta, sync;
  wire [3:0] rsp_data, rsp_data_d, core_rsp_d;

  // memory side
  sg13g2_dfrbpq_1 \mem_rsp_valid_q$_DFF_PN0_  (.CLK(clk_mem), .D(mem_valid), .RESET_B(rst_mem_n),
      .Q(rsp_valid));
  sg13g2_mux2_1 \u_rsp_mux[0]  (.A0(rsp_data[0]), .A1(mem_rdata[0]), .S(mem_valid),
      .X(rsp_data_d[0]));
  sg13g2_dfrbpq_1 \rsp_data_q[0]$_DFFE_PN0P_  (.CLK(clk_mem), .D(rsp_data_d[0]),
      .RESET_B(rst_mem_n), .Q(rsp_data[0]));
  sg13g2_mux2_1 \u_rsp_mux[1]  (.A0(rsp_data[1]), .A1(mem_rdata[1]), .S(mem_valid),
      .X(rsp_data_d[1]));
  sg13g2_dfrbpq_1 \rsp_data_q[1]$_DFFE_PN0P_  (.CLK(clk_mem), .D(rsp_data_d[1]),
      .RESET_B(rst_mem_n), .Q(rsp_data[1]));
  sg13g2_mux2_1 \u_rsp_mux[2]  (.A0(rsp_data[2]), .A1(mem_rdata[2]), .S(mem_valid),
      .X(rsp_data_d[2]));
  sg13g2_dfrbpq_1 \rsp_data_q[2]$_DFFE_PN0P_  (.CLK(clk_mem), .D(rsp_data_d[2]),
      .RESET_B(rst_mem_n), .Q(rsp_data[2]));
  sg13g2_mux2_1 \u_rsp_mux[3]  (.A0(rsp_data[3]), .A1(mem_rdata[3]), .S(mem_valid),
      .X(rsp_data_d[3]));
  sg13g2_dfrbpq_1 \rsp_data_q[3]$_DFFE_PN0P_  (.CLK(clk_mem), .D(rsp_data_d[3]),
      .RESET_B(rst_mem_n), .Q(rsp_data[3]));

  // two-stage synchronizer into the core
  sg13g2_dfrbpq_1 \u_rsp_sync.meta_q$_DFF_PN0_  (.CLK(clk_core), .D(rsp_valid),
      .RESET_B(rst_core_n), .Q(meta));
  sg13g2_dfrbpq_1 \u_rsp_sync.sync_q$_DFF_PN0_  (.CLK(clk_core), .D(meta), .RESET_B(rst_core_n),
      .Q(sync));

  // core side, loading the held data on the synchronized flag
  sg13g2_mux2_1 \u_core_mux[0]  (.A0(core_rsp[0]), .A1(rsp_data[0]), .S(sync), .X(core_rsp_d[0]));
  sg13g2_dfrbpq_1 \core_rsp_data_q[0]$_DFFE_PN0P_  (.CLK(clk_core), .D(core_rsp_d[0]),
      .RESET_B(rst_core_n), .Q(core_rsp[0]));
  sg13g2_mux2_1 \u_core_mux[1]  (.A0(core_rsp[1]), .A1(rsp_data[1]), .S(sync), .X(core_rsp_d[1]));
  sg13g2_dfrbpq_1 \core_rsp_data_q[1]$_DFFE_PN0P_  (.CLK(clk_core), .D(core_rsp_d[1]),
      .RESET_B(rst_core_n), .Q(core_rsp[1]));
  sg13g2_mux2_1 \u_core_mux[2]  (.A0(core_rsp[2]), .A1(rsp_data[2]), .S(sync), .X(core_rsp_d[2]));
  sg13g2_dfrbpq_1 \core_rsp_data_q[2]$_DFFE_PN0P_  (.CLK(clk_core), .D(core_rsp_d[2]),
      .RESET_B(rst_core_n), .Q(core_rsp[2]));
  sg13g2_mux2_1 \u_core_mux[3]  (.A0(core_rsp[3]), .A1(rsp_data[3]), .S(sync), .X(core_rsp_d[3]));
  sg13g2_dfrbpq_1 \core_rsp_data_q[3]$_DFFE_PN0P_  (.CLK(clk_core), .D(core_rsp_d[3]),
      .RESET_B(rst_core_n), .Q(core_rsp[3]));
  sg13g2_dfrbpq_1 \core_rsp_valid_q$_DFF_PN0_  (.CLK(clk_core), .D(sync), .RESET_B(rst_core_n),
      .Q(core_rsp_valid));
endmodule

// Synchronized bits that meet in the destination domain, ASAP7

// Pointers and flags from one source domain, each bit with its own synchronizer
module gray_groups (clk_src, clk_dst, rst_src_n, ld_in0, ld_in1, q);
  input clk_src, clk_dst, rst_src_n, ld_in0, ld_in1;
  output [2:0] q;
  wire hi;

  TIEHIx1_ASAP7_75t_R u_hi (.H(hi));

  // free-running 2-bit Gray counter and a toggle flag
  wire gp_g0_qn, gp_g0_q, gp_g1_qn, gp_flag_qn;
  DFFASRHQNx1_ASAP7_75t_R gp_g0 (.CLK(clk_src), .D(gp_g1_qn), .RESETN(rst_src_n), .SETN(hi), .QN(gp_g0_qn));
  INVx1_ASAP7_75t_R gp_g0_inv (.A(gp_g0_qn), .Y(gp_g0_q));
  DFFASRHQNx1_ASAP7_75t_R gp_g1 (.CLK(clk_src), .D(gp_g0_q), .RESETN(rst_src_n), .SETN(hi), .QN(gp_g1_qn));
  DFFASRHQNx1_ASAP7_75t_R gp_flag (.CLK(clk_src), .D(gp_flag_qn), .RESETN(rst_src_n), .SETN(hi), .QN(gp_flag_qn));

  // Gray bits and flag synchronized, then meeting in one gate
  wire gp_g0_a, gp_g0_s1_qn, gp_g0_s1_a, gp_g0_s2_qn;
  wire gp_g1_a, gp_g1_s1_qn, gp_g1_s1_a, gp_g1_s2_qn;
  wire gp_flag_a, gp_flag_s1_qn, gp_flag_s1_a, gp_flag_s2_qn;
  wire gp_meet;
  INVx1_ASAP7_75t_R gp_g0_out (.A(gp_g0_qn), .Y(gp_g0_a));
  DFFHQNx1_ASAP7_75t_R gp_g0_s1 (.CLK(clk_dst), .D(gp_g0_a), .QN(gp_g0_s1_qn));
  INVx1_ASAP7_75t_R gp_g0_s1_inv (.A(gp_g0_s1_qn), .Y(gp_g0_s1_a));
  DFFHQNx1_ASAP7_75t_R gp_g0_s2 (.CLK(clk_dst), .D(gp_g0_s1_a), .QN(gp_g0_s2_qn));
  INVx1_ASAP7_75t_R gp_g1_out (.A(gp_g1_qn), .Y(gp_g1_a));
  DFFHQNx1_ASAP7_75t_R gp_g1_s1 (.CLK(clk_dst), .D(gp_g1_a), .QN(gp_g1_s1_qn));
  INVx1_ASAP7_75t_R gp_g1_s1_inv (.A(gp_g1_s1_qn), .Y(gp_g1_s1_a));
  DFFHQNx1_ASAP7_75t_R gp_g1_s2 (.CLK(clk_dst), .D(gp_g1_s1_a), .QN(gp_g1_s2_qn));
  INVx1_ASAP7_75t_R gp_flag_out (.A(gp_flag_qn), .Y(gp_flag_a));
  DFFHQNx1_ASAP7_75t_R gp_flag_s1 (.CLK(clk_dst), .D(gp_flag_a), .QN(gp_flag_s1_qn));
  INVx1_ASAP7_75t_R gp_flag_s1_inv (.A(gp_flag_s1_qn), .Y(gp_flag_s1_a));
  DFFHQNx1_ASAP7_75t_R gp_flag_s2 (.CLK(clk_dst), .D(gp_flag_s1_a), .QN(gp_flag_s2_qn));
  MAJx2_ASAP7_75t_R gp_meet_gate (.A(gp_g0_s2_qn), .B(gp_g1_s2_qn), .C(gp_flag_s2_qn), .Y(gp_meet));
  DFFHQNx1_ASAP7_75t_R gp_use (.CLK(clk_dst), .D(gp_meet), .QN(q[0]));

  // free-running 2-bit binary counter and a toggle flag
  wire bp_b0_qn, bp_b0_q, bp_b1_qn, bp_b1_q, bp_b1_next, bp_flag_qn;
  DFFASRHQNx1_ASAP7_75t_R bp_b0 (.CLK(clk_src), .D(bp_b0_qn), .RESETN(rst_src_n), .SETN(hi), .QN(bp_b0_qn));
  INVx1_ASAP7_75t_R bp_b0_inv (.A(bp_b0_qn), .Y(bp_b0_q));
  INVx1_ASAP7_75t_R bp_b1_inv (.A(bp_b1_qn), .Y(bp_b1_q));
  XOR2xp5_ASAP7_75t_R bp_b1_sum (.A(bp_b1_q), .B(bp_b0_q), .Y(bp_b1_next));
  DFFASRHQNx1_ASAP7_75t_R bp_b1 (.CLK(clk_src), .D(bp_b1_next), .RESETN(rst_src_n), .SETN(hi), .QN(bp_b1_qn));
  DFFASRHQNx1_ASAP7_75t_R bp_flag (.CLK(clk_src), .D(bp_flag_qn), .RESETN(rst_src_n), .SETN(hi), .QN(bp_flag_qn));

  // binary bits and flag synchronized, then meeting in one gate
  wire bp_b0_a, bp_b0_s1_qn, bp_b0_s1_a, bp_b0_s2_qn;
  wire bp_b1_a, bp_b1_s1_qn, bp_b1_s1_a, bp_b1_s2_qn;
  wire bp_flag_a, bp_flag_s1_qn, bp_flag_s1_a, bp_flag_s2_qn;
  wire bp_meet;
  INVx1_ASAP7_75t_R bp_b0_out (.A(bp_b0_qn), .Y(bp_b0_a));
  DFFHQNx1_ASAP7_75t_R bp_b0_s1 (.CLK(clk_dst), .D(bp_b0_a), .QN(bp_b0_s1_qn));
  INVx1_ASAP7_75t_R bp_b0_s1_inv (.A(bp_b0_s1_qn), .Y(bp_b0_s1_a));
  DFFHQNx1_ASAP7_75t_R bp_b0_s2 (.CLK(clk_dst), .D(bp_b0_s1_a), .QN(bp_b0_s2_qn));
  INVx1_ASAP7_75t_R bp_b1_out (.A(bp_b1_qn), .Y(bp_b1_a));
  DFFHQNx1_ASAP7_75t_R bp_b1_s1 (.CLK(clk_dst), .D(bp_b1_a), .QN(bp_b1_s1_qn));
  INVx1_ASAP7_75t_R bp_b1_s1_inv (.A(bp_b1_s1_qn), .Y(bp_b1_s1_a));
  DFFHQNx1_ASAP7_75t_R bp_b1_s2 (.CLK(clk_dst), .D(bp_b1_s1_a), .QN(bp_b1_s2_qn));
  INVx1_ASAP7_75t_R bp_flag_out (.A(bp_flag_qn), .Y(bp_flag_a));
  DFFHQNx1_ASAP7_75t_R bp_flag_s1 (.CLK(clk_dst), .D(bp_flag_a), .QN(bp_flag_s1_qn));
  INVx1_ASAP7_75t_R bp_flag_s1_inv (.A(bp_flag_s1_qn), .Y(bp_flag_s1_a));
  DFFHQNx1_ASAP7_75t_R bp_flag_s2 (.CLK(clk_dst), .D(bp_flag_s1_a), .QN(bp_flag_s2_qn));
  MAJx2_ASAP7_75t_R bp_meet_gate (.A(bp_b0_s2_qn), .B(bp_b1_s2_qn), .C(bp_flag_s2_qn), .Y(bp_meet));
  DFFHQNx1_ASAP7_75t_R bp_use (.CLK(clk_dst), .D(bp_meet), .QN(q[1]));

  // two bits loaded from input ports
  wire ld_d0_qn, ld_d1_qn;
  DFFASRHQNx1_ASAP7_75t_R ld_d0 (.CLK(clk_src), .D(ld_in0), .RESETN(rst_src_n), .SETN(hi), .QN(ld_d0_qn));
  DFFASRHQNx1_ASAP7_75t_R ld_d1 (.CLK(clk_src), .D(ld_in1), .RESETN(rst_src_n), .SETN(hi), .QN(ld_d1_qn));

  // loaded bits synchronized, then meeting in one gate
  wire ld_d0_a, ld_d0_s1_qn, ld_d0_s1_a, ld_d0_s2_qn;
  wire ld_d1_a, ld_d1_s1_qn, ld_d1_s1_a, ld_d1_s2_qn;
  wire ld_meet;
  INVx1_ASAP7_75t_R ld_d0_out (.A(ld_d0_qn), .Y(ld_d0_a));
  DFFHQNx1_ASAP7_75t_R ld_d0_s1 (.CLK(clk_dst), .D(ld_d0_a), .QN(ld_d0_s1_qn));
  INVx1_ASAP7_75t_R ld_d0_s1_inv (.A(ld_d0_s1_qn), .Y(ld_d0_s1_a));
  DFFHQNx1_ASAP7_75t_R ld_d0_s2 (.CLK(clk_dst), .D(ld_d0_s1_a), .QN(ld_d0_s2_qn));
  INVx1_ASAP7_75t_R ld_d1_out (.A(ld_d1_qn), .Y(ld_d1_a));
  DFFHQNx1_ASAP7_75t_R ld_d1_s1 (.CLK(clk_dst), .D(ld_d1_a), .QN(ld_d1_s1_qn));
  INVx1_ASAP7_75t_R ld_d1_s1_inv (.A(ld_d1_s1_qn), .Y(ld_d1_s1_a));
  DFFHQNx1_ASAP7_75t_R ld_d1_s2 (.CLK(clk_dst), .D(ld_d1_s1_a), .QN(ld_d1_s2_qn));
  XOR2xp5_ASAP7_75t_R ld_meet_gate (.A(ld_d0_s2_qn), .B(ld_d1_s2_qn), .Y(ld_meet));
  DFFHQNx1_ASAP7_75t_R ld_use (.CLK(clk_dst), .D(ld_meet), .QN(q[2]));
endmodule

// Registers behind gates after a synchronizer
module sync_flag (clk_src, clk_dst, rst_dst_n, d, q);
  input clk_src, clk_dst, rst_dst_n, d;
  output [1:0] q;
  wire rst_qn, rst_sync_n;

  // destination reset, registered on the destination clock
  DFFHQNx1_ASAP7_75t_R r_rst (.CLK(clk_dst), .D(rst_dst_n), .QN(rst_qn));
  INVx1_ASAP7_75t_R u_rst_inv (.A(rst_qn), .Y(rst_sync_n));

  // flag set from the synchronizer and held by its own output until reset
  wire hf_src_qn, hf_a, hf_s1_qn, hf_s1_a, hf_s2_qn, hf_s2_a, hf_up_a, hf_set, hf_up_d, hf_up_qn;
  DFFHQNx1_ASAP7_75t_R hf_src (.CLK(clk_src), .D(d), .QN(hf_src_qn));
  INVx1_ASAP7_75t_R hf_src_inv (.A(hf_src_qn), .Y(hf_a));
  DFFHQNx1_ASAP7_75t_R hf_s1 (.CLK(clk_dst), .D(hf_a), .QN(hf_s1_qn));
  INVx1_ASAP7_75t_R hf_s1_inv (.A(hf_s1_qn), .Y(hf_s1_a));
  DFFHQNx1_ASAP7_75t_R hf_s2 (.CLK(clk_dst), .D(hf_s1_a), .QN(hf_s2_qn));
  INVx1_ASAP7_75t_R hf_s2_inv (.A(hf_s2_qn), .Y(hf_s2_a));
  OR2x2_ASAP7_75t_R hf_hold_gate (.A(hf_s2_a), .B(hf_up_a), .Y(hf_set));
  AND2x2_ASAP7_75t_R hf_rst_gate (.A(hf_set), .B(rst_sync_n), .Y(hf_up_d));
  DFFHQNx1_ASAP7_75t_R hf_up (.CLK(clk_dst), .D(hf_up_d), .QN(hf_up_qn));
  INVx1_ASAP7_75t_R hf_up_inv (.A(hf_up_qn), .Y(hf_up_a));
  INVx1_ASAP7_75t_R hf_out (.A(hf_up_qn), .Y(q[0]));

  // third stage behind a synchronous-reset gate
  wire rs_src_qn, rs_a, rs_s1_qn, rs_s1_a, rs_s2_qn, rs_s2_a, rs_s3_d, rs_s3_qn;
  DFFHQNx1_ASAP7_75t_R rs_src (.CLK(clk_src), .D(d), .QN(rs_src_qn));
  INVx1_ASAP7_75t_R rs_src_inv (.A(rs_src_qn), .Y(rs_a));
  DFFHQNx1_ASAP7_75t_R rs_s1 (.CLK(clk_dst), .D(rs_a), .QN(rs_s1_qn));
  INVx1_ASAP7_75t_R rs_s1_inv (.A(rs_s1_qn), .Y(rs_s1_a));
  DFFHQNx1_ASAP7_75t_R rs_s2 (.CLK(clk_dst), .D(rs_s1_a), .QN(rs_s2_qn));
  INVx1_ASAP7_75t_R rs_s2_inv (.A(rs_s2_qn), .Y(rs_s2_a));
  AND2x2_ASAP7_75t_R rs_rst_gate (.A(rs_s2_a), .B(rst_sync_n), .Y(rs_s3_d));
  DFFHQNx1_ASAP7_75t_R rs_s3 (.CLK(clk_dst), .D(rs_s3_d), .QN(rs_s3_qn));
  INVx1_ASAP7_75t_R rs_out (.A(rs_s3_qn), .Y(q[1]));
endmodule

// Word held under a toggle handshake, beside an unrelated flag synchronizer
module held_enable (clk_src, clk_dst, push, up_set, d, q);
  input clk_src, clk_dst, push, up_set;
  input [1:0] d;
  output [1:0] q;

  // request toggle that launches with the word
  wire req_qn, req_q, req_next;
  INVx1_ASAP7_75t_R hd_req_inv (.A(req_qn), .Y(req_q));
  XOR2xp5_ASAP7_75t_R hd_req_toggle (.A(req_q), .B(push), .Y(req_next));
  DFFHQNx1_ASAP7_75t_R hd_req (.CLK(clk_src), .D(req_next), .QN(req_qn));

  // word loaded on push and held until the next one
  wire push_n, data0_qn, data0_q, data0_d, data1_qn, data1_q, data1_d;
  INVx1_ASAP7_75t_R hd_push_inv (.A(push), .Y(push_n));
  INVx1_ASAP7_75t_R hd_data0_inv (.A(data0_qn), .Y(data0_q));
  AO22x1_ASAP7_75t_R hd_data0_mux (.A1(d[0]), .A2(push), .B1(data0_q), .B2(push_n), .Y(data0_d));
  DFFHQNx1_ASAP7_75t_R hd_data0 (.CLK(clk_src), .D(data0_d), .QN(data0_qn));
  INVx1_ASAP7_75t_R hd_data1_inv (.A(data1_qn), .Y(data1_q));
  AO22x1_ASAP7_75t_R hd_data1_mux (.A1(d[1]), .A2(push), .B1(data1_q), .B2(push_n), .Y(data1_d));
  DFFHQNx1_ASAP7_75t_R hd_data1 (.CLK(clk_src), .D(data1_d), .QN(data1_qn));

  // up flag, set once and held by its own output
  wire up_qn, up_q, up_next;
  INVx1_ASAP7_75t_R hd_up_inv (.A(up_qn), .Y(up_q));
  OR2x2_ASAP7_75t_R hd_up_hold (.A(up_q), .B(up_set), .Y(up_next));
  DFFHQNx1_ASAP7_75t_R hd_up (.CLK(clk_src), .D(up_next), .QN(up_qn));

  // request synchronizer and its acknowledge
  wire req_a, req_s1_qn, req_s1_a, req_s2_qn, req_sync, ack_qn, ack_q, pulse;
  INVx1_ASAP7_75t_R hd_req_out (.A(req_qn), .Y(req_a));
  DFFHQNx1_ASAP7_75t_R hd_req_s1 (.CLK(clk_dst), .D(req_a), .QN(req_s1_qn));
  INVx1_ASAP7_75t_R hd_req_s1_inv (.A(req_s1_qn), .Y(req_s1_a));
  DFFHQNx1_ASAP7_75t_R hd_req_s2 (.CLK(clk_dst), .D(req_s1_a), .QN(req_s2_qn));
  INVx1_ASAP7_75t_R hd_req_s2_inv (.A(req_s2_qn), .Y(req_sync));
  DFFHQNx1_ASAP7_75t_R hd_ack (.CLK(clk_dst), .D(req_sync), .QN(ack_qn));
  INVx1_ASAP7_75t_R hd_ack_inv (.A(ack_qn), .Y(ack_q));
  XOR2xp5_ASAP7_75t_R hd_pulse (.A(req_sync), .B(ack_q), .Y(pulse));

  // up flag synchronizer and the enable register it loads
  wire up_a, up_s1_qn, up_s1_a, up_s2_qn, up_sync, up_en_qn, up_en;
  INVx1_ASAP7_75t_R hd_up_out (.A(up_qn), .Y(up_a));
  DFFHQNx1_ASAP7_75t_R hd_up_s1 (.CLK(clk_dst), .D(up_a), .QN(up_s1_qn));
  INVx1_ASAP7_75t_R hd_up_s1_inv (.A(up_s1_qn), .Y(up_s1_a));
  DFFHQNx1_ASAP7_75t_R hd_up_s2 (.CLK(clk_dst), .D(up_s1_a), .QN(up_s2_qn));
  INVx1_ASAP7_75t_R hd_up_s2_inv (.A(up_s2_qn), .Y(up_sync));
  DFFHQNx1_ASAP7_75t_R hd_up_en (.CLK(clk_dst), .D(up_sync), .QN(up_en_qn));
  INVx1_ASAP7_75t_R hd_up_en_inv (.A(up_en_qn), .Y(up_en));

  // held word loaded on a new request while up
  wire load, load_n, hold0_qn, hold0_d, hold1_qn, hold1_d;
  AND2x2_ASAP7_75t_R hd_load_gate (.A(pulse), .B(up_en), .Y(load));
  INVx1_ASAP7_75t_R hd_load_inv (.A(load), .Y(load_n));
  AO22x1_ASAP7_75t_R hd_hold0_mux (.A1(data0_q), .A2(load), .B1(q[0]), .B2(load_n), .Y(hold0_d));
  DFFHQNx1_ASAP7_75t_R hd_hold0 (.CLK(clk_dst), .D(hold0_d), .QN(hold0_qn));
  INVx1_ASAP7_75t_R hd_hold0_out (.A(hold0_qn), .Y(q[0]));
  AO22x1_ASAP7_75t_R hd_hold1_mux (.A1(data1_q), .A2(load), .B1(q[1]), .B2(load_n), .Y(hold1_d));
  DFFHQNx1_ASAP7_75t_R hd_hold1 (.CLK(clk_dst), .D(hold1_d), .QN(hold1_qn));
  INVx1_ASAP7_75t_R hd_hold1_out (.A(hold1_qn), .Y(q[1]));
endmodule

// Gated lane clock and a register-bus request, ASAP7
module reason_paths (clk_core, clk_rbus, lane_en, d, rbus_req, q);
  input clk_core, clk_rbus, lane_en, d, rbus_req;
  output [2:0] q;
  wire clk_lane, core_qn;

  // lane clock, stopped while lane_en is low
  AND2x2_ASAP7_75t_R u_lane_gate (.A(clk_core), .B(lane_en), .Y(clk_lane));

  // core register feeding the lane
  DFFHQNx1_ASAP7_75t_R r_core (.CLK(clk_core), .D(d), .QN(core_qn));
  DFFHQNx1_ASAP7_75t_R r_lane0 (.CLK(clk_lane), .D(core_qn), .QN(q[0]));

  // register-bus request taken into the core without a synchronizer
  DFFHQNx1_ASAP7_75t_R r_req (.CLK(clk_core), .D(rbus_req), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R r_rbus (.CLK(clk_rbus), .D(rbus_req), .QN(q[2]));
endmodule

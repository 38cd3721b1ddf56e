// Register pipeline with a test-clock register, revision B with a debug register, ASAP7
module drop_debug (clk, tck, d, q, tq, dbg);
  input clk, tck, d;
  output q, tq, dbg;
  wire r0_qn, r1_qn, r2_qn, r3_qn, r4_qn, side_qn;

  // pipeline
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d), .QN(r0_qn));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(r0_qn), .QN(r1_qn));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(r1_qn), .QN(r2_qn));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(r2_qn), .QN(r3_qn));
  DFFHQNx1_ASAP7_75t_R r4 (.CLK(clk), .D(r3_qn), .QN(r4_qn));
  DFFHQNx1_ASAP7_75t_R r5 (.CLK(clk), .D(r4_qn), .QN(q));
  DFFHQNx1_ASAP7_75t_R dbg_q (.CLK(clk), .D(r0_qn), .QN(dbg));
  DFFHQNx1_ASAP7_75t_R r_side (.CLK(clk), .D(r0_qn), .QN(side_qn));

  // register on the test clock, which has no clock in functional mode
  DFFHQNx1_ASAP7_75t_R r_test (.CLK(tck), .D(r4_qn), .QN(tq));
endmodule

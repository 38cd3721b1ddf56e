// Memory reset into the core domain, IHP SG13G2
module rst_two (clk_core, clk_mem, rst_mem_n, d, mem_d, q, mem_q);
  input clk_core, clk_mem, rst_mem_n, d, mem_d;
  output q, mem_q;
  wire hi, rst_meta_q, core_mem_rst_n;

  // memory-side register, reset in its own domain
  sg13g2_dfrbpq_1 mem_hold_q (.CLK(clk_mem), .D(mem_d), .RESET_B(rst_mem_n), .Q(mem_q));

  // two-stage reset synchronizer on the core clock
  sg13g2_tiehi u_tie (.L_HI(hi));
  sg13g2_dfrbpq_1 rst_meta (.CLK(clk_core), .D(hi), .RESET_B(rst_mem_n), .Q(rst_meta_q));
  sg13g2_dfrbpq_1 rst_out (.CLK(clk_core), .D(rst_meta_q), .RESET_B(rst_mem_n),
                           .Q(core_mem_rst_n));

  // core register cleared by the synchronized reset
  sg13g2_dfrbpq_1 req_open_q (.CLK(clk_core), .D(d), .RESET_B(core_mem_rst_n), .Q(q));
endmodule

module rst_one (clk_core, clk_mem, rst_mem_n, d, mem_d, q, mem_q);
  input clk_core, clk_mem, rst_mem_n, d, mem_d;
  output q, mem_q;
  wire hi, core_mem_rst_n;

  sg13g2_dfrbpq_1 mem_hold_q (.CLK(clk_mem), .D(mem_d), .RESET_B(rst_mem_n), .Q(mem_q));

  // reset synchronizer with a single stage
  sg13g2_tiehi u_tie (.L_HI(hi));
  sg13g2_dfrbpq_1 rst_out (.CLK(clk_core), .D(hi), .RESET_B(rst_mem_n), .Q(core_mem_rst_n));

  sg13g2_dfrbpq_1 req_open_q (.CLK(clk_core), .D(d), .RESET_B(core_mem_rst_n), .Q(q));
endmodule

module rst_direct (clk_core, clk_mem, rst_mem_n, d, mem_d, q, q_seen, mem_q);
  input clk_core, clk_mem, rst_mem_n, d, mem_d;
  output q, q_seen, mem_q;
  wire hi, rst_meta_q, core_mem_rst_n;

  sg13g2_dfrbpq_1 mem_hold_q (.CLK(clk_mem), .D(mem_d), .RESET_B(rst_mem_n), .Q(mem_q));

  sg13g2_tiehi u_tie (.L_HI(hi));
  sg13g2_dfrbpq_1 rst_meta (.CLK(clk_core), .D(hi), .RESET_B(rst_mem_n), .Q(rst_meta_q));
  sg13g2_dfrbpq_1 rst_out (.CLK(clk_core), .D(rst_meta_q), .RESET_B(rst_mem_n),
                           .Q(core_mem_rst_n));
  sg13g2_dfrbpq_1 req_open_q (.CLK(clk_core), .D(d), .RESET_B(core_mem_rst_n), .Q(q));

  // core data register cleared by the memory reset itself
  sg13g2_dfrbpq_1 req_seen_q (.CLK(clk_core), .D(d), .RESET_B(rst_mem_n), .Q(q_seen));
endmodule

module rst_last (clk_core, clk_mem, rst_core_n, rst_mem_n, d, mem_d, q, mem_q);
  input clk_core, clk_mem, rst_core_n, rst_mem_n, d, mem_d;
  output q, mem_q;
  wire hi, rst_meta_q, core_mem_rst_n;

  sg13g2_dfrbpq_1 mem_hold_q (.CLK(clk_mem), .D(mem_d), .RESET_B(rst_mem_n), .Q(mem_q));

  // memory reset on the second stage alone, whose input is already high at release
  sg13g2_tiehi u_tie (.L_HI(hi));
  sg13g2_dfrbpq_1 rst_meta (.CLK(clk_core), .D(hi), .RESET_B(rst_core_n), .Q(rst_meta_q));
  sg13g2_dfrbpq_1 rst_out (.CLK(clk_core), .D(rst_meta_q), .RESET_B(rst_mem_n),
                           .Q(core_mem_rst_n));

  sg13g2_dfrbpq_1 req_open_q (.CLK(clk_core), .D(d), .RESET_B(core_mem_rst_n), .Q(q));
endmodule

# Select clk_b at the mux
set_case_analysis 1 [get_ports sel]

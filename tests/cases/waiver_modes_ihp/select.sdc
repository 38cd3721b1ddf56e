# Mux held on clk_a
set_case_analysis 0 [get_ports sel]

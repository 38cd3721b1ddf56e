# Lanes on the divided clock
set_case_analysis 1 [get_ports lp_mode]
set_clock_groups -asynchronous -group {clk_core clk_div} -group {clk_rbus}

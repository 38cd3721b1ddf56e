# Lanes on the divided clock
set_case_analysis 1 [get_ports lp_mode]

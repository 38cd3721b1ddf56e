# Lanes on the core clock
set_case_analysis 0 [get_ports lp_mode]

# Loop held open
set_case_analysis 1 [get_ports lp_dis]

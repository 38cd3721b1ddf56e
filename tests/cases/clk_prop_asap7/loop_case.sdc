# Loop held open by a constant
set_case_analysis 1 [get_ports lp_dis]

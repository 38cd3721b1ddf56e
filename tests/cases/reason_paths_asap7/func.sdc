# Lanes running
set_case_analysis 1 [get_ports lane_en]

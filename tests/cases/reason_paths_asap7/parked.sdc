# Lanes parked
set_case_analysis 0 [get_ports lane_en]

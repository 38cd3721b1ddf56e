# Mux stages held
set_case_analysis 0 [get_ports s1]
set_case_analysis 0 [get_ports s2]
set_case_analysis 0 [get_ports s3]

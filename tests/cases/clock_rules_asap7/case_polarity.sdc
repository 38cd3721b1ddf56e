# Polarity mux holds the true clock
set_case_analysis 0 [get_ports pol]

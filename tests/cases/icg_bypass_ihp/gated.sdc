# Gated clock selected
set_case_analysis 0 [get_ports icg_bypass]

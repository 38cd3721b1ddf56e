# Lanes on the core clock, held at the block's mode pin
set_case_analysis 0 [get_pins -quiet u_vu/lp_mode]

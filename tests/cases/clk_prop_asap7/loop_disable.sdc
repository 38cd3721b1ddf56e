# Loop cut by a disabled arc
set_disable_timing -from A -to Y [get_cells u_lp_inv]

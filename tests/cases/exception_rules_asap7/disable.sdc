# Cut the spare buffer
set_disable_timing -from A -to Y [get_cells u_dis]

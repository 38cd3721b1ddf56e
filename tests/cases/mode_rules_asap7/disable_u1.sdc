# Cut the only arc between r1 and r2
set_disable_timing -from A -to Y [get_cells u1]

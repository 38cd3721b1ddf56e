set_disable_timing -from D -to QN [get_lib_cells */DFFHQNx1_ASAP7_75t_R]

# Pair with no path between the registers
set_false_path -from [get_cells r_np_a] -to [get_cells r_np_c]

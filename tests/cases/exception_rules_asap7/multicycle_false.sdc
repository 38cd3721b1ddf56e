# Same pair declared false as well
set_false_path -from [get_cells r_mc_src] -to [get_cells r_mc_dst]

# Two-cycle path into r_mc_dst, setup only
set_multicycle_path 2 -setup -from [get_cells r_mc_src] -to [get_cells r_mc_dst]

# Two-cycle paths into the lanes
set_multicycle_path 2 -setup -from [get_cells r_core] -to [get_cells r_lane*]
set_multicycle_path 1 -hold -from [get_cells r_core] -to [get_cells r_lane*]

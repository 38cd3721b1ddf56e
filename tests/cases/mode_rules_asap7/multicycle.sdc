# Two-cycle path from r1 to r2
set_multicycle_path 2 -setup -from [get_cells r1] -to [get_cells r2]
set_multicycle_path 1 -hold -from [get_cells r1] -to [get_cells r2]

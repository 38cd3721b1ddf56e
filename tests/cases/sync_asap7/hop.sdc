# Hop between the stages declared false
set_false_path -from [get_cells s1] -to [get_cells s2]

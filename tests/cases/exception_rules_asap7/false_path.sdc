# Quasi-static bit into r_fp_dst
set_false_path -to [get_pins r_fp_dst/D]

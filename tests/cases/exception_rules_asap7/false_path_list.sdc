# Quasi-static bits, one of them renamed away
set_false_path -to [get_pins {r_fp_dst/D r_gone*/D}]

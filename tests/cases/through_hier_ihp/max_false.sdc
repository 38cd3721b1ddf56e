# Maximum delay beside the stage, false path into it, ns
set_max_delay 1.0 -to [get_pins r_side/D]
set_false_path -through [get_pins u_s/a]

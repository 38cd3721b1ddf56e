# sourced from lines.sdc

set_false_path -through [get_pins u_buf/A]

# Paths through the renamed module net, ns
set_max_delay 1.5 -through [get_nets u_core/mix_a] -to [get_pins u_core/r_core/D]
set_max_delay 1.5 -through [get_nets u_core/mix_a] -to [get_pins r_top/D]

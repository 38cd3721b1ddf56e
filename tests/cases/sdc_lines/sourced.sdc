# Multicycle on the lane accumulator
set_multicycle_path 2 -setup -to [get_pins {gen_lane[0].u_lane.acc_q[3]$_DFF_P_/D}]
set_multicycle_path 1 -hold -to [get_pins {gen_lane[0].u_lane.acc_q[3]$_DFF_P_/D}]

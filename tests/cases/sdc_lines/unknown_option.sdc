# Unknown option on line 4
create_clock -name clk -period 1000 [get_ports clk]

set_false_path -sideways -to [get_pins {u_x.sync_q[1]$_DFF_P_/D}]

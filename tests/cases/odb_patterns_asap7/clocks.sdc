# Port clock and I/O of the lane top, ps
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 100 [get_ports {en d[*] a sel}]
set_output_delay -clock clk 100 [get_ports {q[*] y t z}]
set_false_path -through [get_pins u_lanes/thru_in]

# Write and read clocks, ps
create_clock -name wclk -period 1000 [get_ports wclk]
create_clock -name rclk -period 1500 [get_ports rclk]
set_clock_groups -asynchronous -group {wclk} -group {rclk}

# Inputs
set_input_delay -clock wclk -max 300 [get_ports {winc wrst_n}]
set_input_delay -clock wclk -min 0 [get_ports {winc wrst_n}]
set_input_delay -clock rclk -max 450 [get_ports {rinc rrst_n}]
set_input_delay -clock rclk -min 0 [get_ports {rinc rrst_n}]

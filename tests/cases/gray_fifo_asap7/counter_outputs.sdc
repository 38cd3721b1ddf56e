# Synchronized bits
set_output_delay -clock rclk -max 450 [get_ports q*]
set_output_delay -clock rclk -min 0 [get_ports q*]

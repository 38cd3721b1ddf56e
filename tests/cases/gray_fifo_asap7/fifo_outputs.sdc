# Flags, each in its own domain
set_output_delay -clock wclk -max 300 [get_ports wfull]
set_output_delay -clock wclk -min 0 [get_ports wfull]
set_output_delay -clock rclk -max 450 [get_ports rempty]
set_output_delay -clock rclk -min 0 [get_ports rempty]

# Output of the register that the memory reset clears directly
set_output_delay -clock clk_core -max [expr {0.3 * $core_period}] [get_ports q_seen]
set_output_delay -clock clk_core -min 0 [get_ports q_seen]

# Core reset
set_input_delay -clock clk_core -max [expr {0.3 * $core_period}] [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0 [get_ports rst_core_n]

# Core and memory clocks, ns
set core_period 12.0
set mem_period  16.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mem -period $mem_period [get_ports clk_mem]

# Core data
set_input_delay -clock clk_core -max [expr {0.3 * $core_period}] [get_ports d]
set_input_delay -clock clk_core -min 0 [get_ports d]
set_output_delay -clock clk_core -max [expr {0.3 * $core_period}] [get_ports q]
set_output_delay -clock clk_core -min 0 [get_ports q]

# Memory data and the memory reset
set mem_inputs [get_ports {mem_d rst_mem_n}]
set_input_delay -clock clk_mem -max [expr {0.3 * $mem_period}] $mem_inputs
set_input_delay -clock clk_mem -min 0 $mem_inputs
set_output_delay -clock clk_mem -max [expr {0.3 * $mem_period}] [get_ports mem_q]
set_output_delay -clock clk_mem -min 0 [get_ports mem_q]

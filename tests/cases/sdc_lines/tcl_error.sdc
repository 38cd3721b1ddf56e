# Tcl error on line 3
create_clock -name clk -period 1000 [get_ports clk]
set period [expr {1000 / $undefined_divisor}]

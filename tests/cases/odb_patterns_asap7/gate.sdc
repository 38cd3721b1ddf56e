# Port clock of the gate top, ps
create_clock -name clk -period 1000 [get_ports clk]

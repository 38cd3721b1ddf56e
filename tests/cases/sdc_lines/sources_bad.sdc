# Sources a file with an unknown command
create_clock -name clk2 -period 500 [get_ports {en[1]}]
source [file join [file dirname [info script]] unknown_command.sdc]

# Hold paths from r_a to r_b

foreach path $::env(MP_LIBS) { read_liberty $path }
foreach path $::env(MP_NETLIST) { read_verilog $path }
link_design $::env(MP_TOP)
foreach path $::env(MP_SDC) { read_sdc $path }

# Count the hold paths and print their slack
set paths [find_timing_paths -path_delay min -from [get_pins r_a/CLK] -to [get_pins r_b/D]]
foreach path $paths {
  puts "hold_paths: slack [get_property $path slack]"
}
puts "hold_paths: [llength $paths] hold paths"

# Timed paths between two clocks

foreach path $::env(MP_LIBS) { read_liberty $path }
foreach path $::env(MP_NETLIST) { read_verilog $path }
link_design $::env(MP_TOP)
foreach path $::env(MP_SDC) { read_sdc $path }

# Count the endpoints with a path from one clock to the other
set from [get_clocks $::env(MP_FROM)]
set to [get_clocks $::env(MP_TO)]
set paths [find_timing_paths -from $from -to $to -group_path_count 100 -endpoint_path_count 1]
foreach path $paths {
  puts "clock_paths: [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
puts "clock_paths: [llength $paths] paths from $::env(MP_FROM) to $::env(MP_TO)"
report_checks -from $from -to $to

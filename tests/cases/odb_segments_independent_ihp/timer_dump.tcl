# Timer clocks on register clock pins, nets by name and paths through them

# Read the design from a database or from netlists
read_liberty $::env(SEG_LIBERTY)
if {[info exists ::env(SEG_DB)]} {
  read_db $::env(SEG_DB)
} else {
  foreach path $::env(SEG_NETLIST) { read_verilog $path }
  link_design $::env(SEG_TOP)
}
foreach path $::env(SEG_SDC) { read_sdc $path }
set out [open $::env(SEG_OUT) w]

# Write the clocks of every register clock pin
set count 0
foreach pin [all_registers -clock_pins] {
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {$clocks eq ""} { set clocks - }
  puts $out "pin\t[get_full_name $pin]\t[join $clocks " "]"
  incr count
}
puts "timer_dump: $count register clock pins"

# Count the nets that each name finds, and look for a timed path through each to an endpoint
if {[info exists ::env(SEG_PATHS)]} {
  foreach {name endpoint} $::env(SEG_PATHS) {
    set nets [get_nets -quiet $name]
    set found none
    if {[llength $nets]} {
      sta::redirect_string_begin
      report_checks -through $nets -to [get_pins $endpoint]
      set report [sta::redirect_string_end]
      if {![string match "*No paths found*" $report]} { set found path }
    }
    puts $out "path\t$name\t$endpoint\t[llength $nets]\t$found"
    puts "timer_dump: $name to $endpoint: [llength $nets] nets, $found"
  }
}
close $out

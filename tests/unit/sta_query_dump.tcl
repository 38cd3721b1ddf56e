# Timer answers to object queries

foreach path $::env(MP_LIBS) { read_liberty $path }
foreach path $::env(MP_NETLIST) { read_verilog $path }
link_design $::env(MP_TOP)

set out [open $::env(MP_OUT) w]
set queries [open $::env(MP_QUERIES)]
set index 0
while {[gets $queries query] >= 0} {
  incr index
  if {[catch {eval $query} objects]} {
    puts $out "$index\terror\t$objects"
    continue
  }
  puts $out "$index\tdone\t[llength $objects]"
  foreach object $objects {
    puts $out "$index\tobject\t[get_full_name $object]"
  }
}
close $out
puts "sta_query_dump: $index queries"

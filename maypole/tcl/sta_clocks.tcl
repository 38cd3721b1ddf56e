# Timer clocks per register clock pin

proc env_list {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [split $::env($name) "\n"]
  }
  return {}
}

# Read the design and the mode's constraints, from a database when OpenROAD is given one
foreach path [env_list MP_LIBS] { read_liberty $path }
if {[info exists ::env(MP_DB)] && $::env(MP_DB) ne ""} {
  read_db $::env(MP_DB)
} else {
  foreach path [env_list MP_NETLIST] { read_verilog $path }
  link_design $::env(MP_TOP)
}
foreach path [env_list MP_SDC] { read_sdc $path }
puts "sta_clocks: design and constraints read"

# Propagate arrivals through the whole design
sta::redirect_string_begin
report_wns
sta::redirect_string_end
puts "sta_clocks: arrivals found"

# Take the pin list from the checker, then add the timer's own register clock pins
set pins {}
set names {}
if {[info exists ::env(MP_PINS)] && $::env(MP_PINS) ne ""} {
  set handle [open $::env(MP_PINS) r]
  foreach name [split [read $handle] "\n"] {
    if {$name eq ""} { continue }
    lappend pins [sta::find_pin $name]
    lappend names $name
  }
  close $handle
}
set listed [dict create]
foreach name $names { dict set listed $name 1 }
set timer_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  lappend timer_pins $name
  if {![dict exists $listed $name]} {
    lappend pins $pin
    lappend names $name
    dict set listed $name 1
  }
}

# Write one line per pin, clock and sense, taken from the clock edge of each arrival
set out [open $::env(MP_OUT) w]
set missing 0
foreach pin $pins name $names {
  if {$pin eq "NULL" || $pin eq ""} {
    puts $out "$name\t?\t?"
    incr missing
    continue
  }
  set found [dict create]
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set iter [$vertex path_iterator $rf max]
      while {[$iter has_next]} {
        set tag [[$iter next] tag]
        set clock_at [string first " (clock" $tag]
        if {$clock_at < 0} { continue }
        set words [split [string range $tag 0 [expr {$clock_at - 1}]] " "]
        set pin_rf [string index [lindex $words 2] 0]
        set clock_rf [lindex $words end]
        set clock [join [lrange $words 3 end-1] " "]
        set sense [expr {$pin_rf eq $clock_rf ? "+" : "-"}]
        dict set found "$clock\t$sense" 1
      }
      $iter finish
    }
  }
  if {[dict size $found] == 0} {
    puts $out "$name\t-\t-"
  } else {
    foreach key [lsort [dict keys $found]] { puts $out "$name\t$key" }
  }
}
close $out

# List the timer's own register clock pins for the pin-set comparison
if {[info exists ::env(MP_REGS)] && $::env(MP_REGS) ne ""} {
  set handle [open $::env(MP_REGS) w]
  foreach name [lsort $timer_pins] { puts $handle $name }
  close $handle
}
puts "sta_clocks: [llength $pins] pins written, $missing not found"

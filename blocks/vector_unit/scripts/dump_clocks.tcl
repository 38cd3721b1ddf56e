# Clocks at register clock pins, from clock tags

# Settings come from Tcl variables when this file is sourced, else from the
# environment: netlists, liberty, top and sdc are lists, out is the table.
proc setting {name {default ""}} {
  if {[info exists ::dump($name)]} {
    return $::dump($name)
  }
  set key "DUMP_[string toupper $name]"
  if {[info exists ::env($key)]} {
    return $::env($key)
  }
  if {$default ne ""} {
    return $default
  }
  error "dump_clocks: set dump($name) or $key"
}

set netlists [setting netlists]
set liberty  [setting liberty]
set top      [setting top]
set sdc      [setting sdc]
set out      [setting out]
set log_dir  [setting log_dir [file dirname $out]]
file mkdir $log_dir [file dirname $out]

# Read the design
foreach lib $liberty {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
puts "dump_clocks: linked $top from [llength $netlists] netlist(s)"

# Read each constraint file, keeping what the timer says about it
foreach file $sdc {
  set log [file join $log_dir "sdc_[file rootname [file tail $file]].txt"]
  sta::redirect_file_begin $log
  puts "read_sdc $file"
  read_sdc $file
  sta::redirect_file_end
  puts "dump_clocks: read $file, messages in $log"
}

# Keep the timer's own constraint check
set log [file join $log_dir check_setup.txt]
sta::redirect_file_begin $log
check_setup -verbose
sta::redirect_file_end
puts "dump_clocks: check_setup -verbose in $log"

# Find clock pins from the Liberty ports: register clocks (flip-flops,
# latches, SRAMs) and clock inputs (clock gates)
set clock_ports {}
foreach cell [get_lib_cells */*] {
  set ports {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    if {[get_property $port is_register_clock] || [get_property $port is_clock]} {
      lappend ports [get_property $port name]
    }
  }
  if {[llength $ports]} {
    dict set clock_ports [get_property $cell name] $ports
  }
}

set pins {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {![dict exists $clock_ports $cell]} {
    continue
  }
  foreach port [dict get $clock_ports $cell] {
    set pin [$inst find_pin $port]
    if {$pin eq "NULL"} {
      error "dump_clocks: no pin $port on [get_full_name $inst]"
    }
    lappend pins $pin
  }
}
puts "dump_clocks: [llength $pins] register clock pins"

# Refuse a design without register clock pins
if {[llength $pins] == 0} {
  error "dump_clocks: no register clock pin in $top"
}

# Propagate arrivals, then take each pin's clocks from its clock tags only. A
# data arrival at a clock pin, such as a mux select driven by a port with an
# input delay, has no clock tag and is not a clock there.
sta::redirect_string_begin
report_wns
sta::redirect_string_end
set rows {}
set unclocked 0
foreach pin $pins {
  set senses {}
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set iter [$vertex path_iterator $rf max]
      while {[$iter has_next]} {
        set tag [[$iter next] tag]
        set clock_at [string first " (clock" $tag]
        if {$clock_at < 0} {
          continue
        }
        set words [split [string range $tag 0 [expr {$clock_at - 1}]] " "]
        set pin_edge [string index [lindex $words 2] 0]
        set clock_edge [lindex $words end]
        set clock [join [lrange $words 3 end-1] " "]
        if {$pin_edge ni {^ v} || $clock_edge ni {^ v} || $clock eq ""} {
          error "dump_clocks: cannot read clock tag '$tag' at [get_full_name $pin]"
        }
        dict set senses $clock [expr {$pin_edge eq $clock_edge ? "+" : "-"}] 1
      }
      $iter finish
    }
  }
  set name [get_full_name $pin]
  if {[dict size $senses] == 0} {
    lappend rows "$name\t\t"
    incr unclocked
    continue
  }
  dict for {clock marks} $senses {
    foreach sense [dict keys $marks] {
      lappend rows "$name\t$clock\t$sense"
    }
  }
}

# Write the table, sorted
set stream [open $out w]
foreach row [lsort $rows] {
  puts $stream $row
}
close $stream
puts "dump_clocks: wrote [llength $rows] rows to $out ($unclocked pins without a clock)"

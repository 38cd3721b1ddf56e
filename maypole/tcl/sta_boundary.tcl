# Parent timing at the block boundary

proc env_list {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [split $::env($name) "\n"]
  }
  return {}
}

proc find_object {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  return $pin
}

# Move the block-side loads of an input onto a new top-level port. An input delay on the cut
# load pins themselves times nothing. With -reference_pin the timer seeds no arrival there, and
# without it a path that starts on a register's D pin also ends there and is never reported.
proc cut_input {port names} {
  make_port $port input
  set net [make_net $port]
  if {$net eq "0" || ![connect_pin $net $port]} {
    error "cannot make the input port $port"
  }
  foreach name $names {
    set pin [find_object $name]
    if {$pin eq ""} {
      error "no pin named $name to move onto $port"
    }
    if {[$pin is_top_level_port]} {
      set old [[$pin term] net]
    } else {
      set old [get_nets -of_objects $pin]
    }
    if {![disconnect_pin $old $pin] || ![connect_pin $net $pin]} {
      error "cannot move $name onto the input port $port"
    }
  }
}

# Times leave the timer in seconds and are written in ns
proc ns {value} {
  return [format %.6f [expr {$value * 1e9}]]
}

# Keep the latest max and earliest min arrival of each tag over a probe's pins
proc write_tags {out id pins} {
  set found [dict create]
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach rf {rise fall} {
        foreach mm {min max} {
          set iter [$vertex path_iterator $rf $mm]
          while {[$iter has_next]} {
            set path [$iter next]
            set words [$path tag]
            set kind [expr {[string first "(clock" $words] >= 0 ? "clock" : "data"}]
            set clock [lindex $words 3]
            set edge "-"
            if {$clock ne "unclocked"} {
              set edge [expr {[lindex $words 4] eq "^" ? "rise" : "fall"}]
            }
            set arrival [$path arrival]
            set required [$path required]
            set key [list $kind $clock $edge $rf $mm]
            if {[dict exists $found $key]} {
              lassign [dict get $found $key] old_arrival old_required
              if {$mm eq "max"} {
                set arrival [expr {max($arrival, $old_arrival)}]
                set required [expr {min($required, $old_required)}]
              } else {
                set arrival [expr {min($arrival, $old_arrival)}]
                set required [expr {max($required, $old_required)}]
              }
            }
            dict set found $key [list $arrival $required]
          }
          $iter finish
        }
      }
    }
  }
  dict for {key value} $found {
    lassign $value arrival required
    set required_text [expr {abs($required) > 1e20 ? "-" : [ns $required]}]
    puts $out [join [concat [list tag $id] $key [list [ns $arrival] $required_text]] "\t"]
  }
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return "-"
  }
  return [get_name $clock]
}

# Write the worst path of each analysis and data edge at some pins
proc write_paths {out id option pins} {
  foreach mm {max min} {
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_$option $pins -path_delay $mm -group_path_count 1 \
                  -endpoint_path_count 1]
      set worst ""
      foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        puts $out [join [list path $id ${rf}_$mm -] "\t"]
        continue
      }
      set start_clock [get_property $worst startpoint_clock]
      set end_clock [get_property $worst endpoint_clock]
      set start_name [clock_name $start_clock]
      set end_name [clock_name $end_clock]
      set start_pin [get_full_name [get_property $worst startpoint]]
      puts $out [join [list path $id ${rf}_$mm [ns [$worst slack]] $start_pin \
        [get_full_name [$worst pin]] $start_name $end_name] "\t"]
    }
  }
}

# Pick the registers inside the block, by their clocks when clocks are named
proc block_registers {prefix clock_names kind} {
  if {$clock_names ne ""} {
    set clocks [get_clocks -quiet $clock_names]
    if {$clocks eq ""} {
      return {}
    }
    set pins [all_registers -clock $clocks $kind]
  } else {
    set pins [all_registers $kind]
  }
  set length [string length $prefix]
  set inside {}
  foreach pin $pins {
    if {[string equal -length $length $prefix [get_full_name $pin]]} {
      lappend inside $pin
    }
  }
  return $inside
}

# Write the worst setup and hold slack of each endpoint for each launching clock
proc write_slacks {out id pins} {
  foreach pin $pins {
    set worst [dict create]
    foreach vertex [$pin vertices] {
      foreach rf {rise fall} {
        foreach mm {max min} {
          set iter [$vertex path_iterator $rf $mm]
          while {[$iter has_next]} {
            set path [$iter next]
            set words [$path tag]
            if {[string first "(clock" $words] >= 0} { continue }
            set slack [$path slack]
            if {abs($slack) > 1e20} { continue }
            set key [list [lindex $words 3] $mm]
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
              dict set worst $key $slack
            }
          }
          $iter finish
        }
      }
    }
    set clocks [lsort -unique [lmap key [dict keys $worst] {lindex $key 0}]]
    if {$clocks eq ""} {
      puts $out [join [list slack $id [get_full_name $pin] - - -] "\t"]
    }
    foreach clock $clocks {
      set values {}
      foreach mm {max min} {
        set key [list $clock $mm]
        lappend values [expr {[dict exists $worst $key] ? [ns [dict get $worst $key]] : "-"}]
      }
      puts $out [join [concat [list slack $id [get_full_name $pin] $clock] $values] "\t"]
    }
  }
}

# Write the clocks that reach each register clock pin
proc write_clocks {out id pins} {
  foreach pin $pins {
    set found [dict create]
    foreach vertex [$pin vertices] {
      foreach rf {rise fall} {
        set iter [$vertex path_iterator $rf max]
        while {[$iter has_next]} {
          set words [[$iter next] tag]
          if {[string first "(clock" $words] < 0} { continue }
          set pin_rf [string index [lindex $words 2] 0]
          set sense [expr {$pin_rf eq [lindex $words 4] ? "+" : "-"}]
          dict set found "[lindex $words 3]$sense" 1
        }
        $iter finish
      }
    }
    set names [join [lsort [dict keys $found]] " "]
    puts $out [join [list clocks $id [get_full_name $pin] $names] "\t"]
  }
}

# Write the minimum pulse width slack of each register clock pin inside the block
proc write_pulses {out id prefix} {
  sta::redirect_string_begin
  sta::report_min_pulse_width_checks NULL 10000000 0 0 [sta::scenes]
  set text [sta::redirect_string_end]
  set length [string length $prefix]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) \((low|high)\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin edge slack]} {
      continue
    }
    if {[string equal -length $length $prefix $pin]} {
      puts $out [join [list pulse $id $pin $edge [ns [sta::time_ui_sta $slack]]] "\t"]
    }
  }
}

# Read the design and the parent mode's constraints
foreach path [env_list MP_LIBS] { read_liberty $path }
foreach path [env_list MP_NETLIST] { read_verilog $path }
link_design $::env(MP_TOP)
foreach path [env_list MP_SDC] { read_sdc $path }
puts "sta_boundary: design and constraints read"

# Apply the edits of a confirmation run
foreach path [env_list MP_EDITS] {
  source $path
  puts "sta_boundary: applied $path"
}

# Time the design
sta::redirect_string_begin
report_wns
sta::redirect_string_end
sta::find_requireds
puts "sta_boundary: arrivals and required times found"

set out [open $::env(MP_OUT) w]

# Write every clock as the timer derived it
foreach clk [all_clocks] {
  set sources {}
  foreach pin [get_property $clk sources] { lappend sources [get_full_name $pin] }
  set wave {}
  foreach edge [$clk waveform] { lappend wave [ns $edge] }
  puts $out [join [list clock [get_name $clk] [ns [$clk period]] [join $wave " "] \
    [$clk is_generated] [$clk is_propagated] [join $sources " "]] "\t"]
}

# Answer each probe
set handle [open $::env(MP_PROBES) r]
set probes [split [read $handle] "\n"]
close $handle
set missing 0
set count 0
foreach line $probes {
  if {$line eq ""} { continue }
  set fields [split $line "\t"]
  lassign $fields kind id
  set pins {}
  set names [expr {$kind in {registers pulse} ? {} : [lrange $fields 2 end]}]
  foreach name $names {
    set pin [find_object $name]
    if {$pin eq ""} {
      puts $out [join [list missing $id $name] "\t"]
      incr missing
      continue
    }
    lappend pins $pin
  }
  switch $kind {
    tags { write_tags $out $id $pins }
    through { write_paths $out $id through $pins }
    from { write_paths $out $id from $pins }
    to { write_paths $out $id to $pins }
    slack { write_slacks $out $id $pins }
    clocks { write_clocks $out $id $pins }
    registers {
      lassign [lrange $fields 2 end] prefix clock_names
      write_slacks $out $id [block_registers $prefix $clock_names -data_pins]
      write_clocks $out $id [block_registers $prefix $clock_names -clock_pins]
    }
    pulse { write_pulses $out $id [lindex $fields 2] }
    default { error "unknown probe kind $kind" }
  }
  incr count
}
puts $out "done\t$count\t$missing"
close $out
puts "sta_boundary: $count probes written, $missing pins not found"

# Timer clock arrivals per pin and mode

foreach path $::env(MP_LIBS) { read_liberty $path }
set out [open $::env(MP_OUT) w]

foreach {mode sdc_files} $::env(MP_MODES) {
  # Read the netlist again so that no constraint of the last mode is left
  foreach path $::env(MP_NETLIST) { read_verilog $path }
  link_design $::env(MP_TOP)
  foreach path $sdc_files { read_sdc $path }

  set pin_count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks eq ""} {
      continue
    }
    sta::redirect_string_begin
    report_arrival $pin
    set report [sta::redirect_string_end]

    # Take the sense from the transition that each clock edge gives at the pin
    foreach clock $clocks {
      set senses {}
      foreach line [split $report "\n"] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+) f (\S+)} $line -> name edge rise fall]} {
          continue
        }
        if {$name ne $clock} {
          continue
        }
        set rise_seen [expr {$rise ne "---:---"}]
        set fall_seen [expr {$fall ne "---:---"}]
        if {($edge eq "^" && $rise_seen) || ($edge eq "v" && $fall_seen)} { lappend senses + }
        if {($edge eq "^" && $fall_seen) || ($edge eq "v" && $rise_seen)} { lappend senses - }
      }
      set senses [lsort -unique $senses]
      if {$senses eq ""} {
        set senses ?
      }
      foreach sense $senses {
        puts $out "$mode\t[get_full_name $pin]\t$clock\t$sense"
      }
    }
    incr pin_count
  }
  puts "sta_clock_dump: $mode, $pin_count clocked input pins"
}
close $out

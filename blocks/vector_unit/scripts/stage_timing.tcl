# Slack of a flow stage

# Read the slow-corner Liberty, the stage database and its constraints
foreach lib $::env(VU_LIBERTY) {
  read_liberty $lib
}
read_db $::env(VU_DB)
read_sdc $::env(VU_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Use the built tree once there is one, and the extracted parasitics if given
if {$::env(VU_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(VU_SPEF)] && $::env(VU_SPEF) ne ""} {
  read_spef $::env(VU_SPEF)
  set source spef
} else {
  estimate_parasitics -placement
  set source placement
}

# Report worst and total slack for setup and hold, in ps
set stage [file rootname [file tail $::env(VU_DB)]]
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
puts [format "stage_timing: %s parasitics=%s setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f hold_tns=%.1f" \
        $stage $source $setup_wns $setup_tns $hold_wns $hold_tns]
report_checks -path_delay max -format end -group_path_count 1

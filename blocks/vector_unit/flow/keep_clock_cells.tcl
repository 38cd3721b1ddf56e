# Keep the clock cells

# Protect the divider, mux and lane clock gates from resizing and removal
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact {u_clkdiv u_clkdiv_buf u_clkmux u_clkmux_sel_n} $name] >= 0
      || [string match {ICGx1_ASAP7_75t_*} $master]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "keep_clock_cells: $kept clock cells set dont_touch"

# Flat netlist from a hierarchical database

# Read the stage database named by VU_DB into a scratch database
puts "write_flat_netlist: reading $::env(VU_DB)"
set scratch [odb::dbDatabase_create]
odb::read_db $scratch $::env(VU_DB)
set block [[$scratch getChip] getBlock]

# Detach the module nets and clear the hierarchy flag. The hierarchical writer leaves the
# clock trees that CTS built into the lane modules undriven, while the flat nets are the ones
# that were placed, routed and timed, so only those are kept.
set detached 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getModNet] ne "NULL"} {
      $iterm disconnectDbModNet
      incr detached
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getModNet] ne "NULL"} {
    $bterm disconnectDbModNet
    incr detached
  }
}
puts "write_flat_netlist: [llength [$block getModInsts]] module instances,\
      $detached pins taken off their module nets"
$scratch setHierarchy 0

# Read the flat copy back so that the netlist writer sees no hierarchy
set flat_db $::env(VU_OUT).odb
odb::write_db $scratch $flat_db
odb::dbDatabase_destroy $scratch
read_db $flat_db
file delete $flat_db
if {[[ord::get_db] hasHierarchy]} {
  error "write_flat_netlist: $::env(VU_DB) still reads with its hierarchy"
}

# Write the netlist without power, fill and tap cells
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    set name [$cell getName]
    if {[string match {TAPCELL*} $name] || [string match {FILLER*} $name]
        || [string match {DECAP*} $name]} {
      lappend physical_only $name
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VU_OUT)
set instances [llength [[[[ord::get_db] getChip] getBlock] getInsts]]
puts "write_flat_netlist: wrote $::env(VU_OUT) from $instances instances"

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

# Move module constants onto the top's own zero_ and one_ nets. The writer would otherwise
# print a constant inside a module as an undeclared net (u_gate/zero_), which sta leaves free.
set moved 0
foreach {type name} {GROUND zero_ POWER one_} {
  set target [$block findNet $name]
  if {$target ne "NULL" && [$target getSigType] ne $type} {
    error "write_flat_netlist: net $name of $::env(VU_DB) is not of type $type"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne $type || [$net getName] eq $name || [$net isSpecial]
        || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {$target eq "NULL"} {
      set target [odb::dbNet_create $block $name]
      $target setSigType $type
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
    odb::dbNet_destroy $net
  }
}
puts "write_flat_netlist: $moved pins moved onto zero_ and one_"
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

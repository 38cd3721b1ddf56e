# Vector unit netlist for the reset-domain check
yosys -import

# Read the clock cells and the register-file SRAM as black boxes
if {[llength $::env(VU_LIBERTY)] == 0} {
  error "reset_domains: no Liberty files given"
}
foreach liberty $::env(VU_LIBERTY) {
  read_liberty -lib $liberty
}

# Read the RTL with the chosen parameter set
set params {}
foreach {name value} $::env(VU_PARAMS) {
  lappend params -G $name=$value
}
read_slang --top vector_unit {*}$params {*}$::env(VU_RTL_FILES)

# Flatten into registers with their reset pins and write the netlist
hierarchy -top vector_unit
yosys proc
flatten
opt
write_json $::env(VU_JSON)

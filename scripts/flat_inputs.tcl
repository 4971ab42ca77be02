# Netlist and estimated parasitics of a stage
source flow/kit.tcl
set_thread_count 2
set stage_odb $::env(STAGE_ODB)
if {![file exists $stage_odb]} {
  puts "flat_inputs: FAIL: no database $stage_odb"
  exit 1
}
puts "flat_inputs: reading $stage_odb"
read_corner_libraries SS
read_db $stage_odb

# Write the netlist without the cells that have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $::env(OUT_NETLIST)]
write_verilog -remove_cells $physical $::env(OUT_NETLIST)
puts "flat_inputs: wrote $::env(OUT_NETLIST)"

# Estimate the wires from the placement, for stages that have no extraction yet
if {[info exists ::env(OUT_SPEF)] && $::env(OUT_SPEF) ne ""} {
  set_kit_rc
  estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
  if {![file exists $::env(OUT_SPEF)]} {
    puts "flat_inputs: FAIL: estimate_parasitics wrote no $::env(OUT_SPEF)"
    exit 1
  }
  puts "flat_inputs: wrote $::env(OUT_SPEF), estimated from the placement"
}

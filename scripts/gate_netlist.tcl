# Gate-level netlist from a database
read_db $::env(NETLIST_ODB)

# Leave out the cells that have no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "gate_netlist: wrote $::env(NETLIST_OUT) without [llength $physical] physical cell types"

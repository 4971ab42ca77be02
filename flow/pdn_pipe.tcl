# Partition power grid
source flow/kit.tcl
read_db $build_dir/2_floorplan.odb

# Connect every cell's supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build M1 and M2 rails under M5 straps, which the top reaches from M6
define_pdn_grid -name partition -voltage_domains CORE -pins M5
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.5
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/3_pdn.odb

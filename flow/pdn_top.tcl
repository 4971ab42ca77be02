# Top power grid
source flow/kit.tcl
read_db $build_dir/2_floorplan.odb

# Connect every cell's, SRAM's and partition's supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails in the spine and channels, M5 straps over the spine's SRAMs, M6 and M7 across the die
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

# Lay the M8 and M9 mesh on the 25 um half pitch of the bumps
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the M6-M7 and M8-M9 cuts apart, because the default via arrays break the deck's spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M5 straps from M6, and the SRAMs' M4 pins from M5. The SRAMs' halo stays inside the
# 2 um that the fences and taps keep free of cells, because a rail within the halo gets no via to M5: on run
# T33b a row of cells 2.0 um above the lower SRAMs sat on such a rail, fed from 40 um away, and dropped 22.5 mV.
define_pdn_grid -name partitions -macro -cells mmf_pipe -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M6}
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_64x256} -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid srams -layers {M4 M5}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/3_pdn.odb

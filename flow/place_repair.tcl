# Repair and detailed placement
source flow/kit.tcl
read_corner_libraries SS
read_db $build_dir/stage/4_2_stitched.odb
read_sdc $::env(FLOW_SDC)
set_kit_rc
set_kit_dont_use
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
repair_design

# Repair setup with ideal clocks
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $build_dir/4_place.odb

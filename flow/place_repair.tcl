# Repair and detailed placement
source flow/kit.tcl
source flow/fences.tcl
read_corner_libraries SS
read_db $build_dir/stage/4_2_stitched.odb
read_sdc $::env(FLOW_SDC)
set_kit_rc
set_kit_dont_use
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports

# Split wires longer than 150 um, because repair otherwise leaves a long net on one large buffer. With the
# kit's signal wire RC (32 ohm and 0.17 fF per um) a 150 um segment is about 26 fF and 65 ps of wire, within
# a tenth of the best delay per um for a 25 ps buffer stage, with a third fewer buffers than at 95 um
repair_design -max_wire_length 150

# Repair setup with ideal clocks
repair_timing -setup -setup_margin 0 -repair_tns 100

# Let new buffers join the fences that hold them
join_fences

# Allow moves of half a partition, because repair puts some buffers of long nets over the partitions
detailed_placement -max_displacement 45
optimize_mirroring
check_placement -verbose

# Connect the supply pins of the buffers that repair added
global_connect
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $build_dir/4_place.odb

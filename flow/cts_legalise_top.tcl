# Top clock tree repair
source flow/kit.tcl
set_thread_count 8
set stage_start [clock seconds]

# Read the slow corner for setup and the fast one for hold, with the partitions' views of each
source flow/corners_pipe.tcl
source flow/fences.tcl
read_setup_hold_corners
read_db $build_dir/stage/5_1_tree.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
estimate_parasitics -placement

# Leave setup alone here. The clock-gate enables of the adapters miss by about 300 ps against their early gate
# clocks, which sizing cannot recover, and a setup repair of this tree had not finished its first pass after
# half an hour. The tree itself must change first.

# Repair hold with a margin, which the fast corner sets
set repair_start [clock seconds]
repair_timing -hold -hold_margin 8 -max_buffer_percent 30 -repair_tns 100
puts "cts_repair_top: hold repair took [expr {[clock seconds] - $repair_start}] s"

# Legalise the tree and repair buffers and connect their supplies
join_fences
detailed_placement -max_displacement 45
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
write_db $build_dir/5_cts.odb
puts "cts_repair_top: stage took [expr {[clock seconds] - $stage_start}] s"

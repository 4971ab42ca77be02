# Partition scan shift hold
source flow/kit.tcl
set_thread_count 6
set stage_start [clock seconds]
source flow/corners_pipe.tcl
read_setup_hold_corners
read_db $build_dir/stage/5_2_repair.odb

# Read scan shift with the tree built. Its chain ends into the pipe tree are crossings in the functional modes,
# so the functional repair leaves their hold alone.
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
estimate_parasitics -placement
report_worst_slack -min

# Repair hold with 5 ps of margin. The ECO stage repairs shift hold again on the extracted wires, which took
# up to 21 ps off the scan-in paths into the pipe-tree chain heads.
repair_timing -hold -hold_margin 5

# Legalise the new buffers and connect their supplies
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $build_dir/5_cts.odb
puts "cts_scan_pipe: stage took [expr {[clock seconds] - $stage_start}] s"

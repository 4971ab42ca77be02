# Top clock tree legalisation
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

# Leave setup and hold alone here. The adapters' clock-gate enables miss setup by about 300 ps against their
# early gate clocks, which sizing cannot recover, and the tree's 200 ps spread leaves 9,401 hold misses, mostly on
# scan shift paths between chain neighbours. Neither repair had finished after 25 minutes, since each hold fix
# retimes the whole top. The tree itself must change first.

# Legalise the tree buffers and connect their supplies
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
puts "cts_legalise_top: stage took [expr {[clock seconds] - $stage_start}] s"

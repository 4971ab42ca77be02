# Partition routing
source flow/kit.tcl
set_thread_count 6
set stage_start [clock seconds]

# Read the slow corner for setup and the fast one for hold
source flow/corners_pipe.tcl
read_setup_hold_corners
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set report_dir $build_dir/reports
file mkdir $report_dir

# Route signals and clocks on M2 to M5, the partition's layers below the top's M6 grid
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Route globally and stop on overflow
set step_start [clock seconds]
global_route -guide_file $build_dir/stage/5_1_route.guide \
  -congestion_report_file $report_dir/5_route_congestion.rpt -verbose
puts "route_pipe: global route [expr {[clock seconds] - $step_start}] s"

# Repair setup and hold against the global routes, which read slower than the placement estimate, and route
# the changed nets globally again
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set step_start [clock seconds]
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "route_pipe: repair at global route [expr {[clock seconds] - $step_start}] s"

# Route in detail
set step_start [clock seconds]
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "route_pipe: detailed route [expr {[clock seconds] - $step_start}] s"
write_db $build_dir/5_route.odb

# Check the antenna rules
check_antennas -report_file $report_dir/5_route_antenna.rpt
puts "route_pipe: stage took [expr {[clock seconds] - $stage_start}] s"

# Global route for congestion
source flow/kit.tcl
read_corner_libraries SS
read_db $build_dir/4_place.odb
read_sdc $::env(FLOW_SDC)
set_kit_rc

# Route signals on M2 up to the level's top layer, clocks from M4
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set report_dir $build_dir/reports
file mkdir $report_dir

# Stop after two rounds of rip-up and reroute, because this run only measures where the congestion is
global_route -congestion_report_file $report_dir/5_groute_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations 2

# Time the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

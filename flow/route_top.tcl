# Top routing
source flow/kit.tcl
set_thread_count 8
set stage_start [clock seconds]

# Read the slow corner for setup and the fast one for hold, with the partitions' views of each
source flow/corners_pipe.tcl
source flow/fences.tcl
source flow/clock_balance.tcl
read_setup_hold_corners
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set report_dir $build_dir/reports
file mkdir $report_dir

# Route signals on M2 to M7, under the M8 and M9 supply mesh, and clocks on M4 to M7, whose resistance the
# tree was built for. M6 and M7 carried 17% and 18% of their capacity on T12 while the layers below overflowed,
# so they keep more of it.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10

# Route globally with ten rounds of rip-up and reroute, and go on past overflow so that its places show in the
# detailed route's report. Without the bound the rounds ran at 90 s each towards fifty.
set step_start [clock seconds]
global_route -guide_file $build_dir/stage/5_1_route.guide \
  -congestion_report_file $report_dir/5_route_congestion.rpt -allow_congestion -congestion_iterations 10 -verbose
puts "route_top: global route [expr {[clock seconds] - $step_start}] s"

# Time the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Balance the fabric clock again on the global routes, towards 575 ps. On T23a the tree's own registers spread
# from 269.6 to 539.5 ps on routed wires after they had been balanced to 14 ps on estimates. A full global
# route between rounds routed the clock nets afresh and moved the latest group from 598.6 to 625.6 ps, so the
# rounds stay incremental.
#
# T24 padded every group to its latest one, 598.6 ps, and a fresh global route of the result put 1,048
# registers over 620 ps. The register file's leaf then carried seven pads and clocked sess_commit 93 ps after
# the allocator's registers (-95 ps of setup). The partitions' registers arrived at 540 to 567 ps before any
# pad, so the target sits a little above them, and the few later groups are left as they are.
set step_start [clock seconds]
balance_fabric_clock global_routing 3 575.0
puts "route_top: clock balance [expr {[clock seconds] - $step_start}] s"

# Leave slew, setup and hold repair to the ECO on the extracted route. After the incremental rounds above, the
# resizer refused the global-route parasitics (EST-0104) in repair_timing, and a full global route in their
# place routes the clock nets afresh and undoes the balance.

# Write the worst paths on the global routes, where the parasitics allow it
if {[catch {
  report_checks -path_delay max -corner SS -group_path_count 30 -endpoint_path_count 1 -format end \
    > $report_dir/5_1_groute_setup_ends.rpt
  report_checks -path_delay max -corner SS -fields {fanout cap slew} -digits 1 -group_path_count 2 \
    > $report_dir/5_1_groute_setup.rpt
  report_checks -path_delay max -corner SS -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    > $report_dir/5_1_groute_setup_clock.rpt
  report_checks -path_delay min -corner FF -group_path_count 30 -endpoint_path_count 1 -format end \
    > $report_dir/5_1_groute_hold_ends.rpt
  report_checks -path_delay min -corner FF -fields {fanout cap slew} -digits 1 -group_path_count 2 \
    > $report_dir/5_1_groute_hold.rpt
} message]} {
  puts "route_top: no path reports on the global routes ($message)"
}

# Write the guides of the balanced routes for the detailed router
write_guides $build_dir/stage/5_1_route.guide
write_db $build_dir/stage/5_1_groute.odb
puts "route_top: stage took [expr {[clock seconds] - $stage_start}] s"

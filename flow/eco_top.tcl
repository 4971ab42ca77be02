# Top timing ECO on the routed database
source flow/kit.tcl
set_thread_count 12
set stage_start [clock seconds]
source flow/corners_pipe.tcl
source flow/eco.tcl
read_setup_hold_corners
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set block [ord::get_db_block]

# Time the routed wires as extracted in the stage before
read_spef $build_dir/stage/5_3_routed.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators -format end

set state [eco_snapshot]

# Drop the placement fences. They served global placement, and the adapters' fences are too full for the
# repair cells, whose legalisation then stopped on an SRAM of the fence group (DPL-0016).
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Route on the layers and with the adjustments of the route stage. Without them the incremental route took the
# global router's default layers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10
global_route -start_incremental

# Repair slew and capacitance on the routed wires, with the scan mode input freed for the moment, because
# its net spans the die and repair skips an input under case analysis. The new nets are timed with estimated
# wires, which read about half the slew that extraction gives on the kit's lower layers, so repair aims at 30%
# under the limit and splits wires at 80 um.
set step_start [clock seconds]
unset_case_analysis [get_ports scan_mode]
repair_design -max_wire_length 80 -slew_margin 30 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports scan_mode]
puts "eco_top: design repair [expr {[clock seconds] - $step_start}] s"
report_check_types -max_slew -max_capacitance -violators -format end

# Repair setup, then hold
set step_start [clock seconds]

# Keep existing buffers: the unbuffer move crashed here, recursing without end in its slew estimate. Skip the
# threshold-voltage swap moves, because setting them up stops the resizer with a segmentation fault (run T32).
repair_timing -setup -setup_margin 0 -max_passes 4 -repair_tns 100 -skip_buffer_removal -skip_vt_swap \
  -skip_crit_vt_swap -verbose
puts "eco_top: setup repair [expr {[clock seconds] - $step_start}] s"
set step_start [clock seconds]
# Bound the hold repair: on the T7 route it stalled on a few endpoints and then added a buffer every few
# seconds without moving the worst slack or the total
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -max_iterations 1000 -verbose
puts "eco_top: hold repair [expr {[clock seconds] - $step_start}] s"
write_db $build_dir/stage/5_3_repaired.odb

# Count the violations in a detailed-route report
proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}

# Legalise the changes
eco_legalise $state 45

# Route the changed nets. If the router stops, as T23's incremental route did with DRT-0206 after it had
# torn up the whole die, or leaves 100 violations more than the route stage did, take every signal wire off and
# route the repaired netlist afresh, so that the stage still ends in a routed database. A full route of the top
# takes over an hour, so a few violations more are left in the report rather than rerouted.
file delete -force $build_dir/reports/5_3_eco_drc.rpt

# Bound the detailed route at 30 rounds. T26's route stage reached its last 11 violations in round 32 and then
# spent about 90 s a round on them up to the router's 64.
rename detailed_route detailed_route_unbounded
proc detailed_route {args} {
  detailed_route_unbounded {*}$args -droute_end_iter 30
}
set route_violations [drc_count $build_dir/reports/5_route_drc.rpt]
set failed [catch {eco_reroute $state $build_dir/reports/5_3_eco_drc.rpt} message]
if {!$failed && [drc_count $build_dir/reports/5_3_eco_drc.rpt] > $route_violations + 100} {
  set failed 1
  set message "[drc_count $build_dir/reports/5_3_eco_drc.rpt] violations left, against $route_violations after the route"
}
if {$failed} {
  puts "eco_top: the ECO route stopped ($message), so every signal net is routed again"
  set step_start [clock seconds]
  set signal_nets [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]
  eco_destroy_wires $signal_nets
  global_route -guide_file $build_dir/stage/5_3_eco.guide -allow_congestion -congestion_iterations 10
  detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1
  puts "eco_top: full route [expr {[clock seconds] - $step_start}] s"
}
check_antennas -report_file $build_dir/reports/5_3_eco_antenna.rpt
write_db $build_dir/5_eco.odb
puts "eco_top: stage took [expr {[clock seconds] - $stage_start}] s"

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

# Route on the layers and with the adjustments of the route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10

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

# Legalise the changes
eco_legalise $state 45

# Route every data net of the repaired netlist afresh. The incremental route of the repair's nets did not
# converge on the top: on T32e it restarted four times on DRT-1231 and then stood at 42,806 violations, mostly
# shorts on M2 to M7, from its fourth round to its eleventh, because the rerouted nets had no room beside the
# unchanged ones in the spine. A full route takes about as long as thirty incremental rounds, and the route
# stage's own 40 rounds had ended with one violation on T32.
file delete -force $build_dir/reports/5_3_eco_drc.rpt
set step_start [clock seconds]
# Keep the wires of the clock nets, which the route stage balanced, except where a clock net reaches a new,
# resized or moved cell. The router takes a kept wire as complete, so T33b's LVS found 8 clock nets whose wire
# no longer reached a resized register's pin.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set changed 0
  foreach iterm [$net getITerms] {
    if {![eco_unchanged $state [$iterm getInst]]} {
      set changed 1
      break
    }
  }
  if {!$changed} {
    dict set held $net 1
  }
}
puts "eco_top: [dict size $held] clock nets keep their wires"
set signal_nets [lmap net [$block getNets] {
  expr {[$net isSpecial] || [dict exists $held $net] ? [continue] : $net}
}]
eco_destroy_wires $signal_nets
global_route -guide_file $build_dir/stage/5_3_eco.guide -allow_congestion -congestion_iterations 10
detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1 -droute_end_iter 40
puts "eco_top: full route [expr {[clock seconds] - $step_start}] s"
check_antennas -report_file $build_dir/reports/5_3_eco_antenna.rpt
write_db $build_dir/5_eco.odb
puts "eco_top: stage took [expr {[clock seconds] - $stage_start}] s"

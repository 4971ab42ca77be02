# Top timing ECO on the routed database
source flow/kit.tcl
set_thread_count 12
set stage_start [clock seconds]
source flow/corners_pipe.tcl
source flow/fences.tcl
read_setup_hold_corners
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set block [ord::get_db_block]

# Time the routed wires with the kit's extraction rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/stage/5_3_routed.spef
read_spef $build_dir/stage/5_3_routed.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Note where every cell stands and what it is, so that the nets of new, resized and moved cells can be found
# after the repairs
proc cell_state {instance} {
  return [list [$instance getLocation] [[$instance getMaster] getName] [$instance getOrient]]
}
set before {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [cell_state $instance]
}

# Repair setup, then hold, with global routes kept up to date for the nets that the repairs touch
global_route -start_incremental
set step_start [clock seconds]
# Keep existing buffers: the unbuffer move crashed here, recursing without end in its slew estimate
repair_timing -setup -setup_margin 0 -max_passes 2 -skip_buffer_removal -verbose
puts "eco_top: setup repair [expr {[clock seconds] - $step_start}] s"
set step_start [clock seconds]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -verbose
puts "eco_top: hold repair [expr {[clock seconds] - $step_start}] s"

# Legalise the new cells around the fixed routing
join_fences
detailed_placement -max_displacement 45
global_connect

# Take the wires off every net of a new, resized or moved cell, so that the router connects them again
set touched {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $instance]} {
    continue
  }
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_top: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets in detail and check the antenna rules again
set step_start [clock seconds]
detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1
puts "eco_top: detailed route [expr {[clock seconds] - $step_start}] s"
check_antennas -report_file $build_dir/reports/5_3_eco_antenna.rpt
write_db $build_dir/5_eco.odb
puts "eco_top: stage took [expr {[clock seconds] - $stage_start}] s"

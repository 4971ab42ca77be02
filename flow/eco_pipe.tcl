# Partition timing ECO on the routed database
source flow/kit.tcl
set_thread_count 6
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

# Time the routed wires as extracted in the stage before
read_spef $build_dir/stage/5_3_routed.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set state [eco_snapshot]

# Repair slew and capacitance only where the extracted wires break a limit. The repair times its own cells
# with wire load models here (EST-0027) and splits long wires that meet every limit: on R8 it put 20 buffers
# on such nets, and their route left 126 violations on a clean route.
global_route -start_incremental
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts "eco_pipe: $slew_violations slew and $capacitance_violations capacitance violations on the extracted wires"
if {$slew_violations + $capacitance_violations > 0} {
  repair_design
}

# Repair setup and hold with a few picoseconds in hand for the routes that change
repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 3

# Legalise the changes and route them
eco_legalise $state 10
eco_reroute $state $build_dir/reports/5_3_eco_drc.rpt
check_antennas -report_file $build_dir/reports/5_3_eco_antenna.rpt
write_db $build_dir/5_eco.odb
puts "eco_pipe: stage took [expr {[clock seconds] - $stage_start}] s"

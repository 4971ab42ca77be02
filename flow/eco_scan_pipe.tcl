# Partition scan shift hold ECO
source flow/kit.tcl
set_thread_count 6
set stage_start [clock seconds]
source flow/eco.tcl

# Read the fast corner alone, as sign-off times hold. With both corners loaded, a synchronizer input of R17
# read +3.6 ps here and -0.6 ps in the fast corner's own session. Shift setup has over 600 ps in hand.
read_corner_libraries FF
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use

# Time the wires of the timing ECO as extracted in the step before
read_spef $build_dir/stage/5_4_eco.spef
report_worst_slack -min
report_tns -min
set state [eco_snapshot]

# Repair shift hold with a few picoseconds in hand for the routes that change
global_route -start_incremental
repair_timing -hold -hold_margin 3
report_worst_slack -min

# Legalise the changes and route them
eco_legalise $state 10
eco_reroute $state $build_dir/reports/5_4_scan_eco_drc.rpt
check_antennas -report_file $build_dir/reports/5_4_scan_eco_antenna.rpt
write_db $build_dir/5_eco.odb
puts "eco_scan_pipe: stage took [expr {[clock seconds] - $stage_start}] s"

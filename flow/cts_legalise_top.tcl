# Top clock tree legalisation and timing repair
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

# Legalise the tree buffers and connect their supplies
join_fences
detailed_placement -max_displacement 45
optimize_mirroring
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair slew and capacitance before routing with the margins of the ECO stage, with the scan mode input freed
# for the moment, because repair skips an input under case analysis. Left to the ECO, the T7 route had 2,079
# slew violations at SS and their repair rebuffered 7,083 routed nets.
unset_case_analysis [get_ports scan_mode]
repair_design -max_wire_length 80 -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]
report_check_types -max_slew -max_capacitance -violators -format end

# Repair setup, then hold with a margin for the routed wires. Setup repair skips the threshold-voltage swap
# moves, because setting them up stops the resizer with a segmentation fault on the top (run T32).
set step_start [clock seconds]
repair_timing -setup -setup_margin 5 -max_passes 4 -skip_vt_swap -skip_crit_vt_swap -verbose
puts "cts_legalise_top: setup repair [expr {[clock seconds] - $step_start}] s"
report_worst_slack -max
report_tns -max
set step_start [clock seconds]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
puts "cts_legalise_top: hold repair [expr {[clock seconds] - $step_start}] s"

# Legalise the repair cells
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

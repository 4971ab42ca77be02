# Partition fill and final database
source flow/kit.tcl
set_thread_count 6
set stage_start [clock seconds]
read_corner_libraries SS
read_db $build_dir/5_eco.odb

# Fill the empty sites with plain fillers of both threshold flavours. They have no metal but the rails, so the
# routing stays clean.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Write the final database and its DEF ahead of extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Extract the parasitics with the kit's rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Report the flow constraints' setup slack with the extracted parasitics
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns -max
puts "final_pipe: stage took [expr {[clock seconds] - $stage_start}] s"

# Partition hand-off views
source flow/kit.tcl
set_thread_count 6
set stage_start [clock seconds]
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read one corner only, so that no other corner leaks into the view's arcs
read_corner_libraries $corner
read_db $build_dir/6_final.odb
read_spef $::env(SPEF)

# Read the view constraints, which set no driving cell: the top's own driver would otherwise be counted twice
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency > $out_dir/clock_latency_$corner.rpt

# Write the timing view of this corner
write_timing_model -library_name mmf_pipe_$corner -cell_name mmf_pipe $out_dir/mmf_pipe_$corner.lib

# Write the physical view and the netlist once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/mmf_pipe.lef
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} \
    $out_dir/mmf_pipe.v
}
puts "views_pipe: $corner took [expr {[clock seconds] - $stage_start}] s"

# Partition abstract
source flow/kit.tcl
set corner $::env(CORNER)
read_corner_libraries $corner
read_db $::env(STAGE_ODB)
read_sdc $::env(SDC)
set_kit_rc
set_kit_dont_use

# Build a trial clock tree in this session only, so that the early views carry an insertion delay near the
# final one and not the unbuffered clock nets of placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $::env(OUT_DIR)/clock_latency_$corner.rpt

# Write the timing view of this corner alone, so that no other corner leaks into its arcs
write_timing_model -library_name mmf_pipe_$corner -cell_name mmf_pipe $::env(OUT_DIR)/mmf_pipe_$corner.lib

# Write the physical view once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/mmf_pipe.lef
}

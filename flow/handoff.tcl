# Hand-off views of one corner
source flow/kit.tcl
set_thread_count $::env(THREADS)
set stage_start [clock seconds]
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)

# Read one corner only, so that no other corner leaks into the timing view's arcs
read_corner_libraries $corner
read_db $::env(FINAL_ODB)

# Extract the corners that the flow did not. The kit has one set of extraction rules, so every corner's SPEF
# carries the same wires.
set spef $out_dir/${level}_$corner.spef
if {$corner ne "SS"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "handoff: $level $corner extraction wrote no parasitics, so the database has no routed wires"
  }
  puts "handoff: $level $corner parasitics extracted"
}
read_spef $spef

# Write the timing view from constraints without a driving cell, which the parent's own driver would double
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency > $out_dir/reports/clock_latency_$corner.rpt
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib

# Write the abstract and both netlists once, from the slow session, which did not extract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef

  # Find the taps, fillers and decaps among the placed cells
  set physical {}
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict set physical [$master getName] 1
    }
  }
  puts "handoff: $level physical cells [lsort [dict keys $physical]]"

  write_verilog -remove_cells [dict keys $physical] $out_dir/$level.v
  write_verilog -include_pwr_gnd $out_dir/${level}_physical.v
}
puts "handoff: $level $corner took [expr {[clock seconds] - $stage_start}] s"

# Partition timing after the tree
source flow/kit.tcl
set_thread_count 6
set corner $::env(CORNER)
set mode $::env(MODE)
read_corner_libraries $corner
read_db $::env(STAGE_ODB)

# Read the mode with the tree built, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_kit_rc

# Take extracted parasitics where the stage has them, else estimate from the placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Write the worst paths of the corner's check
set stage [file rootname [file tail $::env(STAGE_ODB)]]
set report_dir [file dirname $::env(STAGE_ODB)]/reports
file mkdir $report_dir
if {$corner eq "FF"} {
  set side min
} else {
  set side max
}
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $report_dir/${stage}_${mode}_${corner}_$side.rpt
report_clock_latency -include_internal_latency > $report_dir/${stage}_${mode}_${corner}_latency.rpt

# Summarise each clock's register arrivals, midway between early and late as the port budgets take them. The
# glitch-free mux's own enable flops sit ahead of the tree and are listed apart. Macro clock pins are left out,
# because a partition's pin takes the clock earlier by the partition's own insertion (T33's summary read 335.6 ps
# for them). The flat clock table (make clock-table) times the SRAMs and the partitions' registers.
set lines {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set tree {}
  set bus {}
  set mux {}
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
    if {[string match u_clock/u_*_enable_* $name]} {
      lappend mux $arrival
      continue
    }
    lappend tree $arrival
    if {[string match u_out/bus_* $name]} {
      lappend bus $arrival
    }
  }
  if {[llength $tree] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$tree] / [llength $tree]}]
  set low [tcl::mathfunc::min {*}$tree]
  set high [tcl::mathfunc::max {*}$tree]
  lappend lines [format "%-14s %s %-14s tree %5d registers insertion %6.1f to %6.1f ps mean %6.1f skew %5.1f ps" \
    $mode $corner $clock [llength $tree] $low $high $mean [expr {$high - $low}]]
  if {[llength $bus]} {
    lappend lines [format "%-14s %s %-14s bus output registers %3d insertion %6.1f to %6.1f ps, at most %5.1f ps from the mean" \
      $mode $corner $clock [llength $bus] [tcl::mathfunc::min {*}$bus] [tcl::mathfunc::max {*}$bus] \
      [expr {max(abs([tcl::mathfunc::min {*}$bus] - $mean), abs([tcl::mathfunc::max {*}$bus] - $mean))}]]
  }
  if {[llength $mux]} {
    lappend lines [format "%-14s %s %-14s glitch-free mux enable flops %d at %6.1f to %6.1f ps" \
      $mode $corner $clock [llength $mux] [tcl::mathfunc::min {*}$mux] [tcl::mathfunc::max {*}$mux]]
  }
}

# Append the slack of the corner's check
if {$side eq "max"} {
  set worst [worst_slack -max]
  set tns [total_negative_slack -max]
  lappend lines [format "%-14s %s setup worst slack %8.1f ps  WNS %8.1f ps  TNS %10.1f ps" $mode $corner $worst \
    [expr {min($worst, 0.0)}] $tns]
} else {
  set worst [worst_slack -min]
  set tns [total_negative_slack -min]
  lappend lines [format "%-14s %s hold worst slack %8.1f ps  WNS %8.1f ps  TNS %10.1f ps" $mode $corner $worst \
    [expr {min($worst, 0.0)}] $tns]
}
set report [open $::env(REPORT) a]
foreach line $lines {
  puts $report $line
  puts "report_pipe: $line"
}
close $report

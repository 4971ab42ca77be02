# Placed timing of one mode
source flow/kit.tcl
read_corner_libraries SS
read_db $::env(STAGE_ODB)
set mode $::env(MODE)
read_sdc $::env(SDC)
set_kit_rc
estimate_parasitics -placement

# Check the constraints, then write the worst paths
set report_dir [file dirname $::env(STAGE_ODB)]/reports
file mkdir $report_dir
set stage [file rootname [file tail $::env(STAGE_ODB)]]
check_setup -verbose
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $report_dir/${stage}_${mode}_setup.rpt
report_clock_properties > $report_dir/${stage}_${mode}_clocks.rpt

# Append the mode's worst setup slack, WNS and TNS at SS
set worst [worst_slack -max]
set tns [total_negative_slack -max]
set line [format "%-14s SS setup worst slack %8.1f ps  WNS %8.1f ps  TNS %10.1f ps" $mode $worst [expr {min($worst, 0.0)}] $tns]
set report [open $::env(REPORT) a]
puts $report $line
close $report
puts "report_modes: $line"

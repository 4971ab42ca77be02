# Top detailed routing
source flow/kit.tcl
set_thread_count 12
set stage_start [clock seconds]
read_corner_libraries SS
read_db $build_dir/stage/5_1_groute.odb
read_guides $build_dir/stage/5_1_route.guide
set report_dir $build_dir/reports
file mkdir $report_dir

# Route in detail on twelve threads, the most that the machine gives one run. DROUTE_END_ITER stops the router
# after that many optimisation rounds, for a first pass to GDS with the violations left in.
set route_options [list -output_drc $report_dir/5_route_drc.rpt -verbose 1]
if {[info exists ::env(DROUTE_END_ITER)]} {
  lappend route_options -droute_end_iter $::env(DROUTE_END_ITER)
}
detailed_route {*}$route_options
write_db $build_dir/5_route.odb

# Check the antenna rules
check_antennas -report_file $report_dir/5_route_antenna.rpt
puts "droute_top: stage took [expr {[clock seconds] - $stage_start}] s"

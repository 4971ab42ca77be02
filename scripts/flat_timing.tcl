# Flat timing across the hierarchy
set flat_tag flat_timing
source scripts/flat_design.tcl
set out_dir $::env(OUT_DIR)
set run_start [clock seconds]

# Time setup at the slow corner and hold at the fast one
if {$corner eq "FF"} {
  set side min
  set check hold
} else {
  set side max
  set check setup
}

# Find the chain heads on the pipe trees, whose setup the flat SDC drops in the functional modes
set chain_heads [pipe_chain_heads]

# Count the unconstrained endpoints. A forwarded clock's port carries a generated clock, not data, and a clock
# gate's test enable freed in scan shift has no launch, since scan_en holds for the whole mode, so both are left
# out, as are the pipe-tree chain heads above and the endpoints that a maximum delay alone bounds, such as the
# resets' paths.
set setup_report $out_dir/check_setup_${mode}_$corner.rpt
check_setup -verbose -unconstrained_endpoints -loops -generated_clocks > $setup_report
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set channel [open $setup_report]
set section ""
set unconstrained {}
set forwarded 0
set freed 0
set heads_left 0
set bounded 0
set freed_names [dict create {*}[concat {*}[lmap name $freed_enables {list $name 1}]]]
set findings {}
foreach line [split [read $channel] \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ unconstrained endpoints?\.$} $line]} {
    set section unconstrained
  } elseif {[regexp {^Warning(?: \d+)?: (.*)$} $line -> finding]} {
    set section other
    lappend findings $finding
  } elseif {[regexp {^  (\S+)$} $line -> endpoint] && $section eq "unconstrained"} {
    if {$endpoint in $clock_sources} {
      incr forwarded
    } elseif {[dict exists $freed_names $endpoint]} {
      incr freed
    } elseif {[dict exists $chain_heads $endpoint]} {
      incr heads_left
    } elseif {[set found [sta::find_pin $endpoint]] ne "NULL" && [finite [get_property $found slack_max]]} {
      incr bounded
    } else {
      lappend unconstrained $endpoint
    }
  } elseif {$line ne "" && $section ne "other"} {
    flat_fail "unparsed line in $setup_report: $line"
  }
}
close $channel
flat_say "check_setup: [llength $unconstrained] unconstrained endpoints; left out $forwarded forwarded clock ports,\
  $freed freed test enables, $heads_left pipe-tree chain heads and $bounded endpoints bounded by a maximum delay;\
  [llength $findings] other findings, listed in $setup_report"
foreach finding $findings {
  flat_say "check_setup: $finding"
}

# Count the register pins left untimed
set coverage [coverage_misses [register_coverage $chain_heads]]

# Write the worst paths and those that cross a partition pin
set boundary [get_pins [lmap partition $partitions {string cat $partition/*}]]
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $out_dir/${mode}_${corner}_$check.rpt
report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out_dir/${mode}_${corner}_${check}_boundary.rpt

# Summarise the corner's check
set worst [worst_slack -$side]
set tns [total_negative_slack -$side]
set violations [sta::endpoint_violation_count $side]
set lines [list [format "%-13s %s %-5s worst slack %8.1f ps  TNS %10.1f ps  %6d violating endpoints  %s parasitics" \
                   $mode $corner $check $worst $tns $violations $::env(PARASITICS)]]
set rank 0
foreach path_end [lrange [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 \
                           -endpoint_path_count 1 -sort_by_slack] 0 4] {
  set start [get_full_name [[[$path_end path] start_path] pin]]
  lappend lines [format "%-13s %s %-5s boundary path %d slack %8.1f ps  %s -> %s" $mode $corner $check [incr rank] \
                   [sta::time_sta_ui [$path_end slack]] $start [get_full_name [$path_end pin]]]
}
if {$rank == 0} {
  flat_fail "no timed path crosses a partition pin"
}

# Report the worst path that starts and ends inside each partition, to set beside the partition's own run
set starts {}
set ends_in {}
foreach {kind pins} [list starts [all_registers -clock_pins] ends_in [all_registers -data_pins]] {
  foreach pin $pins {
    set level [lindex [split [get_full_name $pin] /] 0]
    if {$level in $partitions} {
      dict lappend $kind $level $pin
    }
  }
}
set inside {}
foreach partition $partitions {
  set from [dict get $starts $partition]
  set to [dict get $ends_in $partition]
  set ends [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -endpoint_path_count 1 \
              -sort_by_slack]
  if {![llength $ends]} {
    flat_fail "no timed path inside $partition"
  }
  lappend inside [format "%s %.1f" $partition [sta::time_sta_ui [[lindex $ends 0] slack]]]
}
lappend lines [format "%-13s %s %-5s inside each partition, worst slack in ps: %s" $mode $corner $check [join $inside {, }]]

# Report the pipe bus window against each forwarded clock, the outputs captured by it and bus_ready launched by it
if {$mode ne "scan_shift"} {
  report_checks -path_delay $side -to [get_clocks pipe*_clk_out] -group_path_count 8 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $out_dir/${mode}_${corner}_${check}_bus_window.rpt
  report_checks -path_delay $side -from [get_clocks pipe*_clk_out] -group_path_count 8 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $out_dir/${mode}_${corner}_${check}_bus_window.rpt
  set window {}
  foreach partition $partitions {
    set clock [get_clocks pipe[string range $partition 6 end]_clk_out]
    set figures {}
    foreach direction {-to -from} {
      set ends [find_timing_paths -path_delay $side $direction $clock -group_path_count 1 -endpoint_path_count 1 \
                  -sort_by_slack]
      if {![llength $ends]} {
        flat_fail "no bus path timed [expr {$direction eq "-to" ? "to" : "from"}] [get_name $clock]"
      }
      lappend figures [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
    lappend window "[get_name $clock] [join $figures /]"
  }
  lappend lines [format "%-13s %s %-5s bus window, worst slack of outputs/bus_ready in ps: %s" $mode $corner $check \
                   [join $window {, }]]
}
set summary [open $out_dir/flat_timing.txt a]
foreach line $lines {
  puts $summary $line
  flat_say $line
}
close $summary
flat_say "reports took [expr {[clock seconds] - $run_start}] s"

# Judge the session
set misses {}
if {$worst < 0} {
  lappend misses [format "%s slack %.1f ps" $check $worst]
}
if {[llength $unconstrained]} {
  lappend misses "[llength $unconstrained] unconstrained endpoints ([join [lrange $unconstrained 0 4] {, }])"
}
lappend misses {*}$coverage
if {[llength $misses]} {
  flat_fail "$mode $corner: [join $misses {, }]"
}
flat_say "PASS: $mode $corner $check"

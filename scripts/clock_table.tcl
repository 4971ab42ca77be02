# Clock insertion and skew across the hierarchy
set flat_tag clock_table
source scripts/flat_design.tcl
set out_dir $::env(OUT_DIR)
set pipe_insertion_max 420.0
set pipe_skew_max 80.0
set fabric_insertion_max 600.0
set fabric_skew_max 100.0

# Each pin's insertion is midway between its early and late arrival, which removes the 5% derate
proc insertion {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    flat_fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_property $clock name}]
}

# Name the clock on the fabric tree and on the pipe trees
switch $mode {
  full_rate {
    set fabric_clock fab_clk
    set pipe_clock {pipe%d_clk_fast}
    set pipe_port {pipe%d_clk_fast}
  }
  reduced_rate {
    set fabric_clock fab_clk
    set pipe_clock {pipe%d_clk_slow}
    set pipe_port {pipe%d_clk_slow}
  }
  scan_shift {
    set fabric_clock scan_clk
    set pipe_clock scan_clk
    set pipe_port {}
  }
  default {
    flat_fail "unknown mode $mode"
  }
}
set judged [expr {$corner eq "SS" && $mode ne "scan_shift"}]

# Count the register pins left untimed, which leave the table incomplete
set coverage [coverage_misses [register_coverage [pipe_chain_heads]]]
if {[llength $coverage]} {
  flat_fail "$mode $corner: [join $coverage {, }]"
}

# Find the pipe trees in scan shift as the registers that lose the tester clock when each partition's test mux is cut
set srams [get_pins -quiet [lmap sram [get_cells -quiet -hierarchical -filter {ref_name =~ fakeram*} *] {
  string cat [get_full_name $sram] /clk
}]]
if {[llength $srams] != 9} {
  flat_fail "found [llength $srams] SRAM clock pins, not 9"
}
set sram_names [lmap pin $srams {get_full_name $pin}]
set registers [lmap pin [all_registers -clock_pins] {
  if {[get_full_name $pin] in $sram_names} continue
  set pin
}]
flat_say "[llength $registers] register clock pins, [llength $srams] SRAM clock pins"
set pipe_tree {}
if {$mode eq "scan_shift"} {
  set test_muxes [get_cells [lmap partition $partitions {string cat $partition/u_clock/u_test_mux}]]
  set_disable_timing -from B1 -to Y $test_muxes
  foreach pin $registers {
    if {[string match u_pipe* [get_full_name $pin]] && $fabric_clock ni [clock_names $pin]} {
      dict set pipe_tree [get_full_name $pin] 1
    }
  }
  unset_disable_timing -from B1 -to Y $test_muxes
}

# Sort every clock pin into the fabric tree, a pipe tree or the glitch-free mux's enable flops. A pin that the
# clock reaches without its rising edge is counted apart, since it has no insertion to measure.
set groups {}
set enables {}
set no_rise {}
set unmeasured_pins 0
foreach pin [concat $registers $srams] {
  set name [get_full_name $pin]
  set clocks [clock_names $pin]
  if {[string match u_pipe*/u_clock/u_*_enable_* $name]} {
    dict incr enables [lindex [split $name /] 0]
    continue
  }
  if {[llength $clocks] != 1} {
    flat_fail "$name is reached by [llength $clocks] clocks ([join $clocks { }])"
  }
  set partition [expr {[string match u_pipe* $name] ? [lindex [split $name /] 0] : "top"}]
  set clock [lindex $clocks 0]
  if {$mode eq "scan_shift" ? [dict exists $pipe_tree $name] : $clock ne $fabric_clock} {
    if {$partition eq "top"} {
      flat_fail "top register $name is on $clock"
    }
    set expected [format $pipe_clock [string range $partition 6 end]]
    if {$clock ne $expected} {
      flat_fail "$name is on $clock, not $expected"
    }
    set keys [list "$partition pipe"]
  } else {
    if {$clock ne $fabric_clock} {
      flat_fail "$name is on $clock, not $fabric_clock"
    }
    set keys [list fabric [expr {$pin in $srams ? "fabric SRAMs" : "fabric $partition"}]]
  }
  if {![finite [get_property $pin arrival_max_rise]] || ![finite [get_property $pin arrival_min_rise]]} {
    foreach key $keys {
      dict incr no_rise $key
    }
    incr unmeasured_pins
    continue
  }
  set arrival [insertion $pin]
  foreach key $keys {
    dict lappend groups $key $arrival
  }
}

# Measure each partition's pipe tree from its pin, taking the pin's arrival from the top net's driver
proc pin_arrival {pin} {
  set drivers [lmap other [connected_pins $pin] {
    if {![$other is_driver] || [$other is_hierarchical]} continue
    set other
  }]
  if {[llength $drivers] != 1} {
    flat_fail "[get_full_name $pin] has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  if {[$driver is_top_level_port]} {
    return 0.0
  }
  return [insertion $driver]
}

# Write the table
set rows {}
set misses {}
proc row {group count low high target_insertion target_skew offset} {
  upvar rows rows misses misses mode mode corner corner judged judged no_rise no_rise
  set skew [expr {$high - $low}]
  set unmeasured [expr {[dict exists $no_rise $group] ? [dict get $no_rise $group] : 0}]
  set verdict info
  if {$judged && $target_insertion ne ""} {
    set verdict PASS
    if {$high - $offset > $target_insertion || $skew > $target_skew || $unmeasured} {
      set verdict FAIL
      lappend misses $group
    }
  }
  lappend rows [list $mode $corner $group $count $unmeasured [format %.1f $low] [format %.1f $high] \
                  [format %.1f $offset] [format %.1f [expr {$high - $offset}]] [format %.1f $skew] \
                  [expr {$target_insertion eq "" ? "" : "<= $target_insertion / $target_skew"}] $verdict]
}
foreach partition $partitions {
  set key "$partition pipe"
  if {![dict exists $groups $key]} {
    flat_fail "no pipe-tree register with a rising clock edge found in $partition"
  }
  set values [dict get $groups $key]
  set offset 0.0
  if {$pipe_port ne ""} {
    set offset [pin_arrival [get_pins $partition/[string map {pipe%d_ pipe_} $pipe_port]]]
  } else {
    set offset [pin_arrival [get_pins $partition/fab_clk]]
  }
  row $key [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$pipe_port eq "" ? "" : $pipe_insertion_max}] $pipe_skew_max $offset
}
foreach key [concat fabric {{fabric top}} {{fabric SRAMs}} [lmap partition $partitions {string cat "fabric " $partition}]] {
  if {![dict exists $groups $key]} {
    flat_fail "no $key clock pin with a rising clock edge found"
  }
  set values [dict get $groups $key]
  row $key [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$key eq "fabric" ? $fabric_insertion_max : ""}] $fabric_skew_max 0.0
}

# Print the table and append it to the CSV
set columns {mode corner group pins no_rise min_ps max_ps pin_arrival_ps max_from_pin_ps skew_ps target_ps verdict}
set layout "%-13s %-6s %-16s %6s %7s %8s %8s %14s %15s %8s  %-17s %s"
flat_say [format $layout {*}$columns]
foreach row $rows {
  flat_say [format $layout {*}$row]
}
set table $out_dir/clock_table.csv
set new [expr {![file exists $table]}]
set channel [open $table a]
if {$new} {
  puts $channel "# generated by scripts/clock_table.tcl: insertion midway between early and late arrival, from the top's clock port;"
  puts $channel "# pin_arrival_ps is the arrival at the top-side driver of the partition's clock pin; no_rise counts the pins"
  puts $channel "# that the clock reaches without its rising edge, which are left out of the figures"
  puts $channel [join $columns ,]
}
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel
flat_say "glitch-free mux enable flops left out: [join [lmap {partition count} $enables {string cat $partition " " $count}] {, }]"
flat_say "parasitics $::env(PARASITICS), clocks $::env(CLOCKS); table appended to $table"

# Judge the session
if {[llength $misses]} {
  flat_fail "$mode $corner: [join $misses {, }] off target"
}
if {$unmeasured_pins} {
  flat_fail "$mode $corner: $unmeasured_pins clock pins get no rising clock edge, so their insertion is unknown"
}
flat_say [expr {$judged ? "PASS: $mode $corner" : "$mode $corner: for information"}]

# Partition timing ECO on the routed database
source flow/kit.tcl
set_thread_count 6
set stage_start [clock seconds]
source flow/corners_pipe.tcl
source flow/eco.tcl
read_setup_hold_corners
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use

# Time the routed wires as extracted in the stage before
read_spef $build_dir/stage/5_3_routed.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set state [eco_snapshot]

# Split each leaf clock net whose register clock pins read more than 58 ps of slew at SS: a copy of its buffer,
# fed from the same net, takes the half of the sinks on one side. The clock slew limit is 60 ps at TT, about
# 64 ps at SS, and R6's clkbuf_leaf_10 (a BUFx16f with the bus output registers) reached 60.6 ps at TT.
set block [ord::get_db_block]
set split_nets {}
foreach instance [$block getInsts] {
  if {![string match clkbuf_leaf_* [$instance getName]]} {
    continue
  }
  set output [[$instance findITerm Y] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > 58.0 && [llength $sinks] > 1} {
    lappend split_nets [list $instance $sinks $worst]
  }
}
foreach split $split_nets {
  lassign $split instance sinks worst
  set box [$block getBBox]
  set x_low [$box xMax]; set x_high [$box xMin]; set y_low [$box yMax]; set y_high [$box yMin]
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set x_low [expr {min($x_low, $x)}]; set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]; set y_high [expr {max($y_high, $y)}]
  }
  set axis [expr {$x_high - $x_low >= $y_high - $y_low ? 0 : 1}]
  set ordered {}
  foreach iterm $sinks {
    lappend ordered [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set moved [lrange $ordered [expr {[llength $ordered] / 2}] end]
  set copy [odb::dbInst_create $block [$instance getMaster] [$instance getName]_split]
  set net [odb::dbNet_create $block [[[$instance findITerm Y] getNet] getName]_split]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$instance findITerm A] getNet]
  [$copy findITerm Y] connect $net
  set x_sum 0
  set y_sum 0
  foreach entry $moved {
    set iterm [lindex $entry 1]
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation [expr {$x_sum / [llength $moved]}] [expr {$y_sum / [llength $moved]}]
  $copy setPlacementStatus PLACED
  puts [format "eco_pipe: %s split at %.1f ps, %d of %d sinks to its copy" [$instance getName] $worst \
    [llength $moved] [llength $sinks]]
}

# Repair slew and capacitance on the routed wires. New nets are timed with estimated wires, which read about
# half the slew that extraction gives on the kit's lower layers, so repair aims 30% under the limit.
global_route -start_incremental
repair_design -max_wire_length 80 -slew_margin 30 -cap_margin 20

# Repair setup and hold with a few picoseconds in hand for the routes that change
repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 3

# Legalise the changes and route them
eco_legalise $state 10
eco_reroute $state $build_dir/reports/5_3_eco_drc.rpt
check_antennas -report_file $build_dir/reports/5_3_eco_antenna.rpt
write_db $build_dir/5_eco.odb
puts "eco_pipe: stage took [expr {[clock seconds] - $stage_start}] s"

# Top clock tree
source flow/kit.tcl
set_thread_count 8
set stage_start [clock seconds]

# Read the slow corner for setup and the fast one for hold, with the partitions' views of each
source flow/corners_pipe.tcl
source flow/fences.tcl
source flow/clock_balance.tcl
read_setup_hold_corners
read_db $build_dir/4_place.odb
read_sdc $::env(FLOW_SDC)
set_kit_rc
set_kit_dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the root test mux beside the fabric clock pin, so that the tree climbs the spine from the south edge
set root_mux [$block findInst u_clk_mux.u_mux]
set clock_pin [[$block findBTerm fab_clk] getBBox]
$root_mux setLocation [expr {[$clock_pin xMin] - 2000}] [expr {[$clock_pin yMin] + 5400}]
$root_mux setPlacementStatus PLACED
$root_mux swapMaster [$db findMaster AO22x2_ASAP7_75t_L]
detailed_placement

# Fix the root mux in place, because the tree builder otherwise moves it to the centre of its sinks and leaves
# 190 um of unbuffered wire from the clock pin
$root_mux setPlacementStatus FIRM
lassign [$root_mux getLocation] x y
puts [format "cts_top: root mux at %.2f %.2f um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# Take the SRAMs' and the partitions' clock pins off the tree while it is built. The tree builder would put
# them on one macro tree, delay the register tree to match the partitions' own insertion, and clock the SRAMs
# far ahead of their flops.
set held_pins {}
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {$master in {fakeram_256x128 fakeram7_64x256}} {
    set iterm [$instance findITerm clk]
  } elseif {$master eq "mmf_pipe"} {
    set iterm [$instance findITerm fab_clk]
  } else {
    continue
  }
  lappend held_pins $iterm [$iterm getNet]
  $iterm disconnect
}
puts "cts_top: [expr {[llength $held_pins] / 2}] SRAM and partition clock pins held off the tree"

# Drive the trunk from a root buffer beside the test mux, so that the mux sees one short load
lassign [$root_mux getLocation] root_x root_y
set mux_net [[$root_mux findITerm Y] getNet]
set root_net [add_clock_buffer clkbuf_root BUFx16f_ASAP7_75t_L [expr {$root_x + 1500}] $root_y $mux_net]

# Find the hub at the centre of the allocator's fence, at mid-height, and the two branch points, each centred
# between two rows of partition pins
set partition_rows {}
foreach {iterm net} $held_pins {
  if {[[[$iterm getInst] getMaster] getName] eq "mmf_pipe"} {
    set pin [$iterm getBBox]
    lappend partition_rows [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
}
set partition_rows [lsort -integer -unique $partition_rows]
set lower_y [expr {([lindex $partition_rows 0] + [lindex $partition_rows 1]) / 2}]
set upper_y [expr {([lindex $partition_rows 2] + [lindex $partition_rows 3]) / 2}]
set allocator_box [lindex [[$block findRegion u_allocator] getBoundaries] 0]
set hub_y [expr {([$allocator_box yMin] + [$allocator_box yMax]) / 2}]

# Drive each stretch of the trunk and branches through equal stages of at most 100 um, whose wire adds 10 to 20 ps
# to a BUFx16f's delay, so that the tree's arrivals on routed wires stay close to
# the estimate. On T13 the one-buffer trunk and taps arrived 120 to 150 ps later on global routes than estimated.
# Stages of 50 um took the partitions' registers to 610 ps at placement, over the 600 ps insertion limit.
set stage_length [expr {100 * $dbu}]
proc add_clock_stages {name x from_y to_y input} {
  global stage_length
  set count [expr {max(1, int(ceil(abs($to_y - $from_y) / double($stage_length))))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set y [expr {$from_y + ($to_y - $from_y) * $index / $count}]
    set net [add_clock_buffer ${name}_$index BUFx16f_ASAP7_75t_L $x $y $net]
  }
  return $net
}
set hub_net [add_clock_stages clkbuf_trunk $root_x $root_y $hub_y $root_net]
set lower_net [add_clock_stages clkbuf_lower $root_x $hub_y $lower_y $hub_net]
set upper_net [add_clock_stages clkbuf_upper $root_x $hub_y $upper_y $hub_net]
puts [format "cts_top: hub at %.1f um, branches at %.1f and %.1f um" [expr {double($hub_y) / $dbu}] \
  [expr {double($lower_y) / $dbu}] [expr {double($upper_y) / $dbu}]]

# Route the trunk and branches at double spacing for less coupling, at the default width. The kit forbids a
# width of an even multiple of the minimum on M4 to M7 (rules M4.W.3 to M7.W.3): double width on M4 to M7 left
# T24's detailed route 42 rectangle-only violations on M4 and M5 through 30 rounds, and double width on M6 and
# M7 left four M6.W.3 markers at the ends of two M6 trunk wires on T32e.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net [$block getNets] {
  if {[regexp {^(clknet_clkbuf_root|clknet_clkbuf_trunk_|clknet_clkbuf_lower_|clknet_clkbuf_upper_)} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Split the top's own sinks into four bands of height, at the two branch points and the hub, and two halves of
# the spine, and drive each group from a tap at its centroid. The lower branch feeds the two lower bands, the
# upper branch the two upper ones.
set band_edges [list $lower_y $hub_y $upper_y]

# Place a fenced unit's sinks by its fence's centre, so that each unit hangs from one tap. The allocator's fence
# is centred on the hub and the spine, and split four ways it clocked its flag copies 85 ps after their loads on
# the other tap (run T29).
set fence_centres {}
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  set x_low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  foreach group [$region getGroups] {
    dict set fence_centres [$group getName] [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
  }
}
set groups {}
foreach iterm [$mux_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set instance [$iterm getInst]
  if {[$instance getName] eq "clkbuf_root"} {
    continue
  }
  lassign [$instance getLocation] x y
  set group [$instance getGroup]
  if {$group ne "NULL"} {
    lassign [dict get $fence_centres [$group getName]] x y
  }
  set band 0
  foreach edge $band_edges {
    if {$y >= $edge} {
      incr band
    }
  }
  set half [expr {$x < $root_x ? "west" : "east"}]
  dict lappend groups ${band}_$half $iterm
}
set tap_nets {}
dict for {group iterms} $groups {
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set count [llength $iterms]
  set branch [expr {[string index $group 0] < 2 ? $lower_net : $upper_net}]
  set tap_net [add_clock_buffer clkbuf_tap_$group BUFx16f_ASAP7_75t_L [expr {$x_sum / $count}] \
    [expr {$y_sum / $count}] $branch]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  puts [format "cts_top: tap %s drives %d sinks from %.1f %.1f um" $group $count [expr {$x_sum / $count / $dbu}] \
    [expr {$y_sum / $count / $dbu}]]
}

# Name every gated clock net too, because the tree builder grows trees only on the nets that it is given
set gated_nets {}
foreach instance [$block getInsts] {
  if {[string match ICG* [[$instance getMaster] getName]]} {
    lappend gated_nets [[[$instance findITerm GCLK] getNet] getName]
  }
}

# Build the local trees below the taps and the clock gates. Leaf clusters are kept to 20 sinks within 30 um,
# because clusters of 24 within 40 um along the pass-through's long, thin fence reached 62.5 ps of clock slew at
# TT against 60 ps (run T23a).
set cts_start [clock seconds]
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets] " "] -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -sink_clustering_enable -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 -apply_ndr none
puts "cts_top: local trees built in [expr {[clock seconds] - $cts_start}] s"

# Tell whether a clock buffer lies in the tree that the tree builder grew from one of the given nets
proc tree_root_of {instance root_names} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [[$instance findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[$net getName] in $root_names} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      return ""
    }
    set instance [$driver getInst]
  }
  return ""
}

# Give each SRAM a clock buffer of its own beside its clock pin, fed like the nearest leaf of the register trees,
# so that the padding below balances it with the flops around it
set leaves {}
foreach instance [$block getInsts] {
  if {![string match clkbuf_leaf_* [$instance getName]] || [tree_root_of $instance $tap_nets] eq ""} {
    continue
  }
  set gates 0
  foreach iterm [[[$instance findITerm Y] getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$gates == 0} {
    lappend leaves $instance
  }
}
set partition_pins {}
foreach {iterm net} $held_pins {
  set instance [$iterm getInst]
  if {[[$instance getMaster] getName] eq "mmf_pipe"} {
    lappend partition_pins $iterm
    continue
  }
  set pin [$iterm getBBox]
  set nearest ""
  set distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set gap [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$nearest eq "" || $gap < $distance} {
      set nearest $leaf
      set distance $gap
    }
  }
  set name [string map {\\ {} \[ _ \] _ . _} [$instance getName]]
  $iterm connect [add_clock_buffer clkbuf_sram_$name BUFx12_ASAP7_75t_L [$pin xMin] [$pin yMin] \
    [[$nearest findITerm A] getNet]]
  puts [format "cts_top: %s clock fed beside %s, %.1f um away" [$instance getName] [$nearest getName] \
    [expr {double($distance) / $dbu}]]
}

# Feed each partition from the branch between its two rows, by one buffer at the mouth of its channel, so
# that all eight pins lie the same distance from the hub
foreach iterm $partition_pins {
  set partition [$iterm getInst]
  set name [$partition getName]
  set pin [$iterm getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$partition getBBox]
  if {[$box xMax] < $root_x} {
    set channel_x [expr {[$box xMax] + 5 * $dbu}]
  } else {
    set channel_x [expr {[$box xMin] - 5 * $dbu}]
  }
  if {abs($pin_y - $lower_y) < abs($pin_y - $upper_y)} {
    set branch $lower_net
    set branch_y $lower_y
  } else {
    set branch $upper_net
    set branch_y $upper_y
  }
  $iterm connect [add_clock_buffer clkbuf_partition_$name BUFx12_ASAP7_75t_L $channel_x $branch_y $branch]
  puts [format "cts_top: %s fed from %.1f %.1f um" $name [expr {double($channel_x) / $dbu}] \
    [expr {double($branch_y) / $dbu}]]
}
global_connect

# Pad the early groups on estimated wires until every group arrives within about 14 ps of the latest
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
balance_fabric_clock placement 8 {}

# Read the constraints again against the built tree, so that the port budgets count from its mean arrival
global_connect
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Order the scan chains again against the built tree, for the 10 ps hold repair of the next step
source flow/scan_reorder.tcl
scan_reorder::run 10
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/stage/5_1_tree.odb
puts "cts_top: trees took [expr {[clock seconds] - $stage_start}] s"

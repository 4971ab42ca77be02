# Top clock tree
source flow/kit.tcl
set_thread_count 8
set stage_start [clock seconds]

# Read the slow corner for setup and the fast one for hold, with the partitions' views of each
source flow/corners_pipe.tcl
source flow/fences.tcl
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

# Place one clock buffer and give it an output net of its own
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# Drive the trunk from a root buffer beside the test mux, so that the mux sees one short load
lassign [$root_mux getLocation] root_x root_y
set mux_net [[$root_mux findITerm Y] getNet]
set root_net [add_clock_buffer clkbuf_root BUFx16f_ASAP7_75t_L [expr {$root_x + 1500}] $root_y $mux_net]

# Climb the spine to the hub. The hub sits at the foot of the lower SRAM row, the nearest free rows to
# mid-height, and splits into a lower and an upper branch, each centred between two rows of partition pins.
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
set hub_y [expr {186 * $dbu}]
set trunk_net [add_clock_buffer clkbuf_trunk BUFx16f_ASAP7_75t_L $root_x [expr {($root_y + $hub_y) / 2}] $root_net]
set hub_net [add_clock_buffer clkbuf_hub BUFx16f_ASAP7_75t_L $root_x $hub_y $trunk_net]
set lower_net [add_clock_buffer clkbuf_lower BUFx16f_ASAP7_75t_L $root_x $lower_y $hub_net]
set upper_net [add_clock_buffer clkbuf_upper BUFx16f_ASAP7_75t_L $root_x $upper_y $hub_net]
puts [format "cts_top: hub at %.1f um, branches at %.1f and %.1f um" [expr {double($hub_y) / $dbu}] \
  [expr {double($lower_y) / $dbu}] [expr {double($upper_y) / $dbu}]]

# Split the top's own sinks into four bands of height and two halves of the spine, and drive each group from
# a tap at its centroid. The lower branch feeds the two lower bands, the upper branch the two upper ones.
set band_edges [list $lower_y [expr {192 * $dbu}] [expr {279 * $dbu}]]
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

# Build the local trees below the taps and the clock gates
set cts_start [clock seconds]
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets] " "] -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -sink_clustering_enable -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 -apply_ndr none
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

# Read the partitions' own pin-to-register latency from their slow view, midway between its shortest and
# longest clock tree path
set view [open [lindex [split [string trim $::env(MACRO_LIBS_SS)]] 0]]
set text [read $view]
close $view
set start [string first {pin("fab_clk")} $text]
set text [string range $text $start [expr {$start + 2000}]]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> partition_min
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> partition_max
set partition_latency [expr {($partition_min + $partition_max) / 2.0}]
puts [format "cts_top: partition fab_clk pin to register latency %.1f to %.1f ps" $partition_min $partition_max]

# Find the cell whose clock input a register's group is padded at: the clock gate above it if there is one, so
# that padding delays the gate's own clock too and leaves its enable more time, else the register's leaf
proc group_driver {leaf} {
  set instance $leaf
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[string match ICG* [[$instance getMaster] getName]]} {
      return $instance
    }
    set name [$instance getName]
    if {![string match clkbuf_* $name] && ![string match clkpad_* $name] || [string match clkbuf_tap_* $name]} {
      return $leaf
    }
    set input [$instance findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      return $leaf
    }
    set instance [[[$input getNet] getFirstOutput] getInst]
  }
  return $leaf
}

# Delay one cell's clock input by a chain of small buffers placed beside it
proc pad_clock_input {instance count round} {
  set input [$instance findITerm A]
  if {$input eq "NULL"} {
    set input [$instance findITerm CLK]
  }
  set net [$input getNet]
  $input disconnect
  lassign [$instance getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name [format "clkpad_%s_%d_%d" [string map {/ _ \\ {} \[ _ \] _ . _} [$instance getName]] $round $index]
    set net [add_clock_buffer $name BUFx4_ASAP7_75t_L $x $y $net]
  }
  $input connect $net
}

# Time the tree and pad the early branches until every group of top registers and every partition's registers
# arrive within about 14 ps of the latest group before padding. A group is the registers below one clock gate or
# one free leaf buffer. Each pad counts as 28 ps, a little more than a BUFx4 gives here, so that the first round
# stays short of the target, and later rounds round to the nearest pad.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set pad_delay 28.0

# Clock the SRAMs 50 ps ahead of the target. The kit's SRAM model needs 50 ps of hold, and with 5% OCV on a
# tree that splits at the taps, balanced SRAM clocks left each of the 1,024 SRAM inputs a chain of hold buffers
# (three on the path read) in the adapters' channels (run T16), where the detailed router then failed. Paths
# into and out of the SRAMs had 660 ps of setup slack or more, and the earliest registers already arrived
# about 40 ps before the target (480.9 to 539.1 ps at SS), so the lead adds little to the skew.
set sram_lead 50.0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set group_sum {}
  set group_count {}
  set partition_arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] fab_clk] {
    set name [get_full_name $pin]
    set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
    if {[regexp {^(u_pipe[0-9])/fab_clk$} $name -> partition]} {
      dict set partition_arrivals $partition [expr {$arrival + $partition_latency}]
      continue
    }
    set driver [group_driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]]
    dict incr group_count $driver
    dict set group_sum $driver [expr {([dict exists $group_sum $driver] ? [dict get $group_sum $driver] : 0.0) + $arrival}]
  }
  set means {}
  dict for {driver count} $group_count {
    dict set means $driver [expr {[dict get $group_sum $driver] / $count}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means] {*}[dict values $partition_arrivals]]
  if {$round == 0} {
    set target $latest
  }
  set early [tcl::mathfunc::min {*}[dict values $means] {*}[dict values $partition_arrivals]]
  puts [format "cts_top: round %d, %d groups, arrivals %.1f to %.1f ps, target %.1f ps" $round \
    [dict size $means] $early $latest $target]
  dict for {partition arrival} $partition_arrivals {
    puts [format "cts_top: round %d %s registers at %.1f ps" $round $partition $arrival]
  }
  set padded 0
  dict for {driver mean} $means {
    set goal $target
    if {[string match clkbuf_sram_* [$driver getName]]} {
      set goal [expr {$target - $sram_lead}]
    }
    set count [expr {int(($goal - $mean) / $pad_delay + ($round > 0 ? 0.5 : 0.0))}]
    if {$goal - $mean > 12 && $count > 0} {
      pad_clock_input $driver $count $round
      incr padded $count
    }
  }
  dict for {partition arrival} $partition_arrivals {
    set count [expr {int(($target - $arrival) / $pad_delay + ($round > 0 ? 0.5 : 0.0))}]
    if {$target - $arrival > 12 && $count > 0} {
      pad_clock_input [$block findInst clkbuf_partition_$partition] $count $round
      incr padded $count
    }
  }
  puts "cts_top: round $round added $padded pad buffers"
  if {$padded == 0} {
    break
  }
}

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

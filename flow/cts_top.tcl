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

# Build the register trees from the root test mux
set cts_start [clock seconds]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 -apply_ndr none
puts "cts_top: trees built in [expr {[clock seconds] - $cts_start}] s"

# Tell whether a clock buffer lies in the tree that the tree builder grew from a net
proc in_tree_of {instance root_name} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [[$instance findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getName] eq $root_name} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      return 0
    }
    set instance [$driver getInst]
  }
  return 0
}

# Hang each SRAM clock pin on the nearest leaf buffer of the tree that its own clock net grew into
set leaves {}
foreach instance [$block getInsts] {
  if {[string match clkbuf_leaf_* [$instance getName]]} {
    lappend leaves $instance
  }
}
set partition_pins {}
foreach {iterm net} $held_pins {
  if {[[[$iterm getInst] getMaster] getName] eq "mmf_pipe"} {
    lappend partition_pins $iterm $net
    continue
  }
  set pin [$iterm getBBox]
  set nearest ""
  set distance 0
  foreach leaf $leaves {
    if {![in_tree_of $leaf [$net getName]]} {
      continue
    }
    lassign [$leaf getLocation] x y
    set gap [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$nearest eq "" || $gap < $distance} {
      set nearest $leaf
      set distance $gap
    }
  }
  if {$nearest eq ""} {
    $iterm connect $net
    puts "cts_top: [[$iterm getInst] getName] clock stays on [$net getName]"
    continue
  }
  $iterm connect [[$nearest findITerm Y] getNet]
  puts [format "cts_top: %s clock from %s, %.1f um away" [[$iterm getInst] getName] [$nearest getName] \
    [expr {double($distance) / $dbu}]]
}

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

# Feed each partition by a buffer chain of its own from the root test mux: across the south of the spine to
# its inner channel and up the channel to its fab_clk pin, a buffer every 80 um
lassign [$root_mux getLocation] root_x root_y
set feeder_master [$db findMaster BUFx12_ASAP7_75t_L]

# Start the chains from a buffer of their own, so that the root mux drives only the roots of the trees
set partition_root [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clkbuf_partition_root]
$partition_root setLocation $root_x $root_y
$partition_root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clknet_partition_root]
$root_net setSigType CLOCK
[$partition_root findITerm A] connect [[$root_mux findITerm Y] getNet]
[$partition_root findITerm Y] connect $root_net
set stage_length [expr {80 * $dbu}]
set chains {}
foreach {iterm net} $partition_pins {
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
  set across [expr {abs($channel_x - $root_x)}]
  set length [expr {$across + abs($pin_y - $root_y)}]
  set stages [expr {max(1, int(ceil(double($length) / $stage_length)))}]
  set input $root_net
  set chain {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $across} {
      set x [expr {$root_x + ($channel_x > $root_x ? $along : -$along)}]
      set y $root_y
    } else {
      set x $channel_x
      set y [expr {$root_y + ($pin_y > $root_y ? 1 : -1) * ($along - $across)}]
    }
    set buffer [odb::dbInst_create $block $feeder_master clkbuf_partition_${name}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_partition_${name}_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lappend chain $buffer
    set input $output
  }
  $iterm connect $input
  dict set chains $name $chain
  puts [format "cts_top: %s fed by %d buffers over %.0f um from %.1f %.1f to %.1f %.1f um" $name $stages \
    [expr {double($length) / $dbu}] [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] \
    [expr {double($channel_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
}
global_connect

# Time the trees and pad each partition's chain with small buffers at its root end until its registers
# arrive within 15 ps of the top's mean register arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set top_arrivals {}
  set partition_arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] fab_clk] {
    set name [get_full_name $pin]
    set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
    if {[regexp {^(u_pipe[0-9])/fab_clk$} $name -> partition]} {
      dict set partition_arrivals $partition [expr {$arrival + $partition_latency}]
    } elseif {![string match *u_macro/* $name]} {
      lappend top_arrivals $arrival
    }
  }
  set target [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
  set padded 0
  dict for {partition arrival} $partition_arrivals {
    puts [format "cts_top: round %d %s registers at %.1f ps, top mean %.1f ps" $round $partition $arrival $target]
    if {$arrival > $target - 15} {
      continue
    }
    set first [lindex [dict get $chains $partition] 0]
    set stage [llength [dict get $chains $partition]]
    set pad [odb::dbInst_create $block $pad_master clkbuf_partition_${partition}_$stage]
    lassign [$first getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_partition_${partition}_$stage]
    $output setSigType CLOCK
    set first_input [$first findITerm A]
    set net [$first_input getNet]
    $first_input disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $output
    $first_input connect $output
    dict set chains $partition [linsert [dict get $chains $partition] 0 $pad]
    incr padded
  }
  if {$padded == 0} {
    break
  }
  global_connect
}

# Read the constraints again against the built tree, so that the port budgets count from its mean arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/stage/5_1_tree.odb
puts "cts_top: trees took [expr {[clock seconds] - $stage_start}] s"

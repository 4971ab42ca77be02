# Fabric clock balance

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

# Read the partitions' own pin-to-register latency from their slow view, midway between its shortest and
# longest clock tree path
proc partition_view_latency {} {
  set view [open [lindex [split [string trim $::env(MACRO_LIBS_SS)]] 0]]
  set text [read $view]
  close $view
  set start [string first {pin("fab_clk")} $text]
  set text [string range $text $start [expr {$start + 2000}]]
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> minimum] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> maximum]} {
    error "clock_balance: no clock tree path of fab_clk in the partition's slow view"
  }
  puts [format "clock_balance: partition fab_clk pin to register latency %.1f to %.1f ps" $minimum $maximum]
  return [expr {($minimum + $maximum) / 2.0}]
}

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
proc pad_clock_input {instance count tag} {
  set input [$instance findITerm A]
  if {$input eq "NULL"} {
    set input [$instance findITerm CLK]
  }
  set net [$input getNet]
  $input disconnect
  lassign [$instance getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name [format "clkpad_%s_%s_%d" [string map {/ _ \\ {} \[ _ \] _ . _} [$instance getName]] $tag $index]
    set net [add_clock_buffer $name BUFx4_ASAP7_75t_L $x $y $net]
  }
  $input connect $net
}

# Take up to count pads off one cell's clock input, nearest first, and return how many were taken
proc unpad_clock_input {instance count} {
  set input [$instance findITerm A]
  if {$input eq "NULL"} {
    set input [$instance findITerm CLK]
  }
  set removed 0
  while {$removed < $count} {
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set pad [$driver getInst]
    if {![string match clkpad_* [$pad getName]]} {
      break
    }
    set upstream [[$pad findITerm A] getNet]
    $input disconnect
    [$pad findITerm A] disconnect
    $input connect $upstream
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# Measure the mean fabric clock arrival of every group of top registers and of every partition's registers. A
# group is the registers below one clock gate or one free leaf buffer.
proc fabric_arrivals {parasitics partition_latency} {
  estimate_parasitics -$parasitics
  set group_sum {}
  set group_count {}
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] fab_clk] {
    set name [get_full_name $pin]
    set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
    if {[regexp {^(u_pipe[0-9])/fab_clk$} $name -> partition]} {
      dict set arrivals [[ord::get_db_block] findInst clkbuf_partition_$partition] \
        [expr {$arrival + $partition_latency}]
      continue
    }
    set driver [group_driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]]
    dict incr group_count $driver
    dict set group_sum $driver [expr {([dict exists $group_sum $driver] ? [dict get $group_sum $driver] : 0.0) + \
      $arrival}]
  }
  dict for {driver count} $group_count {
    dict set arrivals $driver [expr {[dict get $group_sum $driver] / $count}]
  }
  return $arrivals
}

# Pad the early groups until every group arrives within about 14 ps of the target, the latest group of the first
# round unless a target is given. Each pad counts as 28 ps, a little more than a BUFx4 gives here, so that the
# first round stays short of the target, and later rounds round to the nearest pad. A group that arrives more
# than 14 ps after a given target loses pads of the earlier rounds instead, because pads that balanced the
# estimated wires can leave a group late on the routed ones (T25: the register file at 640 ps, the allocator
# at 559 ps).
#
# The SRAMs are clocked 35 ps ahead of the target. The kit's SRAM model needs 50 ps of hold, and with 5% OCV on
# a tree that splits at the taps, balanced SRAM clocks left each of the 1,024 SRAM inputs a chain of hold buffers
# (three on the path read) in the adapters' channels (run T16), where the detailed router then failed. Paths into
# and out of the SRAMs had 660 ps of setup slack or more, so the lead costs nothing there. A lead of 50 ps put
# the SRAMs at 487.5 ps on run T34, and the fabric clock's skew across the hierarchy at 109.7 ps against 100.
#
# On global routes the arrivals are measured before each round, and the pads are added inside an incremental
# route, which routes their nets and those of the cells that legalisation moves.
proc balance_fabric_clock {parasitics rounds target} {
  set partition_latency [partition_view_latency]
  set pad_delay 28.0
  set sram_lead 35.0
  set given [expr {$target ne ""}]
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [fabric_arrivals $parasitics $partition_latency]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early [tcl::mathfunc::min {*}[dict values $arrivals]]
    if {$target eq ""} {
      set target $latest
    }
    puts [format "clock_balance: %s round %d, %d groups, arrivals %.1f to %.1f ps, target %.1f ps" $parasitics \
      $round [dict size $arrivals] $early $latest $target]
    set padded 0
    set unpadded 0
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    dict for {driver mean} $arrivals {
      set name [$driver getName]
      if {[string match clkbuf_partition_* $name]} {
        puts [format "clock_balance: %s round %d %s registers at %.1f ps" $parasitics $round \
          [string range $name 17 end] $mean]
      }
      set goal $target
      if {[string match clkbuf_sram_* $name]} {
        set goal [expr {$target - $sram_lead}]
      }
      set count [expr {int(($goal - $mean) / $pad_delay + ($round > 0 ? 0.5 : 0.0))}]
      if {$goal - $mean > 12 && $count > 0} {
        pad_clock_input $driver $count [string index $parasitics 0]$round
        incr padded $count
      }
      set count [expr {int(($mean - $goal) / $pad_delay + 0.5)}]
      if {$given && $mean - $goal > 14 && $count > 0} {
        incr unpadded [unpad_clock_input $driver $count]
      }
    }
    puts "clock_balance: $parasitics round $round added $padded pad buffers and took $unpadded off"
    if {$parasitics eq "global_routing"} {
      join_fences
      detailed_placement -max_displacement 45
      global_connect
      global_route -end_incremental -allow_congestion -congestion_iterations 10
    }
    if {$padded + $unpadded == 0} {
      break
    }
  }
  return $target
}

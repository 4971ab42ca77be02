# Scan chain order after the clock tree

namespace eval scan_reorder {
  variable corner FF
  variable chain_limit 2000
  variable bin_size 4.0
  # A link is costed in microns of wire plus this many microns for every picosecond that its estimated hold
  # slack falls short of the target. The target sits 4 ps above the hold repair margin to cover the estimate's
  # scatter. Both values were chosen by trial on the partition after its tree.
  variable microns_per_ps 1.0
  variable target_above_margin 4.0
  variable long_link 10.0
  # Wire hung on a QN net that is within 50 ps of its setup limit costs four times as much, because the scan
  # input's wire adds to the functional load
  variable critical_slack 50.0
  variable critical_weight 4.0
  variable clock_ports {fab_clk pipe_clk_fast pipe_clk_slow scan_clk}
}

# Sort a master into scan flop, buffer, block or other
proc scan_reorder::master_kind {master} {
  variable kinds
  set name [$master getName]
  if {![info exists kinds($name)]} {
    set kinds($name) other
    if {[$master isBlock]} {
      set kinds($name) block
    } elseif {[string match SDFH* $name]} {
      set kinds($name) scan
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set kinds($name) buffer
    }
  }
  return $kinds($name)
}

proc scan_reorder::plain {name} {
  return [string map {\\ {}} $name]
}

proc scan_reorder::output_net {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_reorder::loads {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

# List the scan inputs, ports and blocks that a net reaches through buffers, each with the sink on the net
# itself that leads there and the buffers on the way
proc scan_reorder::reach {net} {
  set found {}
  set stack [list [list $net "" {}]]
  while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item net hop buffers
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set first [expr {$hop eq "" ? $iterm : $hop}]
      set instance [$iterm getInst]
      switch [master_kind [$instance getMaster]] {
        scan {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $instance $first $buffers]
          }
        }
        buffer {
          lappend stack [list [output_net $instance] $first [concat $buffers [list $instance]]]
        }
        block {
          lappend found [list block $iterm $first $buffers]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm [expr {$hop eq "" ? $bterm : $hop}] $buffers]
      }
    }
  }
  return $found
}

proc scan_reorder::port_index {name} {
  regexp {\[(\d+)\]} $name -> index
  return $index
}

# Trace every chain that the flow stitched, from its scan input to its scan output. A scan input that reaches
# a block, or nothing, is left out.
proc scan_reorder::trace_chains {} {
  set block [ord::get_db_block]
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      lappend inputs [list [port_index [$bterm getName]] $bterm]
    }
  }
  set limit 0
  foreach instance [$block getInsts] {
    if {[master_kind [$instance getMaster]] eq "scan"} {
      incr limit
    }
  }
  set chains {}
  foreach pair [lsort -integer -index 0 $inputs] {
    set port [lindex $pair 1]
    set starts {}
    set other 0
    foreach target [reach [$port getNet]] {
      if {[lindex $target 0] eq "flop"} {
        lappend starts $target
      } elseif {[lindex $target 0] eq "block"} {
        incr other
      }
    }
    if {![llength $starts]} {
      continue
    }
    set chain [dict create input [$port getName] output "" flops {} head NULL tail "" buffers {} error ""]
    if {[llength $starts] > 1 || $other} {
      dict set chain error "[$port getName] reaches [expr {[llength $starts] + $other}] chain starts"
      lappend chains $chain
      continue
    }
    lassign [lindex $starts 0] kind flop hop buffers
    set flops [list $flop]
    dict set chain head [[$flop findITerm SI] getNet]
    set all_buffers $buffers
    while {1} {
      set following {}
      foreach target [reach [[[lindex $flops end] findITerm QN] getNet]] {
        lassign $target kind object
        if {$kind eq "flop" || ($kind eq "port" && [regexp {^scan_out\[\d+\]$} [$object getName]])} {
          lappend following $target
        }
      }
      if {[llength $following] != 1} {
        dict set chain error "[plain [[lindex $flops end] getName]] leads to [llength $following] chain elements"
        break
      }
      lassign [lindex $following 0] kind object hop buffers
      lappend all_buffers {*}$buffers
      if {$kind eq "port"} {
        dict set chain output [$object getName]
        dict set chain tail $hop
        # Move the buffers in front of the port with the chain end, as far back as they drive only the scan path
        set position [llength $buffers]
        while {$position > 0 && [loads [output_net [lindex $buffers [expr {$position - 1}]]]] == 1} {
          incr position -1
        }
        if {$position < [llength $buffers]} {
          dict set chain tail [[lindex $buffers $position] findITerm A]
        } elseif {[llength $buffers]} {
          dict set chain tail ""
        }
        break
      }
      lappend flops $object
      if {[llength $flops] > $limit} {
        dict set chain error "[$port getName] loops"
        break
      }
    }
    dict set chain flops $flops
    dict set chain buffers $all_buffers
    lappend chains $chain
  }
  return $chains
}

# Find the clock ports behind a clock net, through every cell but registers and the data pins of clock gates
proc scan_reorder::clock_roots {net} {
  variable roots
  variable clock_ports
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getId]
  if {[info exists roots($key)]} {
    return $roots($key)
  }
  set roots($key) {}
  set found {}
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    if {$name in $clock_ports || [regexp {^pipe\d_clk_(fast|slow)$} $name]} {
      lappend found $name
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [$driver getMaster]
    set gate [string match ICG* [$master getName]]
    if {[$master isSequential] && !$gate} {
      continue
    }
    foreach pin [$driver getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      if {$gate && [[$pin getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend found {*}[clock_roots [$pin getNet]]
    }
  }
  set roots($key) [lsort -unique $found]
  return $roots($key)
}

proc scan_reorder::tree_of {instance} {
  foreach root [clock_roots [[$instance findITerm CLK] getNet]] {
    if {[string match pipe* $root]} {
      return pipe
    }
  }
  return fabric
}

# Tell a synchronizer's first flop, by its name or by data from a register on the other tree
proc scan_reorder::first_stage {flop} {
  if {[regexp {_sync\.stage\[0\]} [plain [$flop getName]]]} {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1} {
      return 0
    }
    set driver [lindex $drivers 0]
    switch [master_kind [$driver getMaster]] {
      buffer {
        set net [[$driver findITerm A] getNet]
      }
      scan {
        return [expr {[tree_of $driver] ne [tree_of $flop]}]
      }
      default {
        return 0
      }
    }
  }
  return 0
}

# Check every traced chain against the stitcher's rules, and against the flop sets of an earlier trace if one
# is given. Return the number of failures.
proc scan_reorder::check_chains {chains {reference {}}} {
  variable chain_limit
  set failures 0
  set seen [dict create]
  foreach chain $chains {
    set input [dict get $chain input]
    set flops [dict get $chain flops]
    set problems {}
    if {[dict get $chain error] ne ""} {
      lappend problems [dict get $chain error]
    }
    if {[dict get $chain output] eq ""} {
      lappend problems "no scan output"
    } elseif {[port_index [dict get $chain output]] != [port_index $input]} {
      lappend problems "ends at [dict get $chain output]"
    }
    if {[llength $flops] > $chain_limit} {
      lappend problems "[llength $flops] flops, over $chain_limit"
    }
    set trees {}
    foreach flop $flops {
      lappend trees [tree_of $flop]
      dict incr seen [$flop getId]
    }
    set trees [lsort -unique $trees]
    if {[llength $trees] != 1} {
      lappend problems "on the trees [join $trees { and }]"
    }
    if {[llength $flops] && [first_stage [lindex $flops end]]} {
      lappend problems "ends on the synchronizer stage [plain [[lindex $flops end] getName]]"
    }
    foreach old $reference {
      if {[dict get $old input] ne $input} {
        continue
      }
      set before [lsort [lmap flop [dict get $old flops] {$flop getId}]]
      set after [lsort [lmap flop $flops {$flop getId}]]
      if {$before ne $after} {
        lappend problems "other flops than before ([llength $after] now, [llength $before] before)"
      }
    }
    if {[llength $problems]} {
      incr failures
      puts "scan_reorder: FAIL $input, [join $problems {, }]"
    } else {
      puts "scan_reorder: PASS $input to [dict get $chain output], [llength $flops] flops on the $trees tree"
    }
  }
  set twice [llength [lsearch -all -not [dict values $seen] 1]]
  if {$twice} {
    incr failures
    puts "scan_reorder: FAIL $twice flops on more than one chain"
  }
  set loose 0
  foreach instance [[ord::get_db_block] getInsts] {
    if {[master_kind [$instance getMaster]] eq "scan" && ![dict exists $seen [$instance getId]]} {
      incr loose
    }
  }
  if {$loose} {
    incr failures
    puts "scan_reorder: FAIL $loose scan flops on no chain"
  }
  if {[llength $reference] && [llength $reference] != [llength $chains]} {
    incr failures
    puts "scan_reorder: FAIL [llength $chains] chains, [llength $reference] before"
  }
  if {![llength $chains]} {
    incr failures
    puts "scan_reorder: FAIL no chain traced"
  }
  return $failures
}

# Read the early and late arrival of the rising clock at a pin, in ps at the hold corner
proc scan_reorder::arrival {pin_name} {
  variable corner
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set best ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner]
          || $path_corner ne $corner} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$best eq "" || ($side eq "min" ? $time < $best : $time > $best)} {
        set best $time
      }
    }
    $paths finish
    if {$best eq ""} {
      return {}
    }
    lappend times $best
  }
  return $times
}

# List the cells that drive a clock net and each one above it, root first
proc scan_reorder::clock_path {net} {
  variable paths
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getId]
  if {[info exists paths($key)]} {
    return $paths($key)
  }
  set paths($key) {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set instance [$driver getInst]
  set above {}
  foreach name {CLK A A1 B1 A2 B2 B} {
    set input [$instance findITerm $name]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set above [clock_path [$input getNet]]
      break
    }
  }
  set paths($key) [concat $above [list "[$instance getName]/[[$driver getMTerm] getName]"]]
  return $paths($key)
}

# Find the clock reconvergence credit of two leaf nets, which is the late less the early arrival where their
# paths part
proc scan_reorder::credit {leaf_a leaf_b} {
  variable credits
  variable leaf_paths
  variable node_times
  if {[info exists credits($leaf_a,$leaf_b)]} {
    return $credits($leaf_a,$leaf_b)
  }
  set common ""
  foreach a $leaf_paths($leaf_a) b $leaf_paths($leaf_b) {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  set value 0.0
  if {$common ne ""} {
    if {![info exists node_times($common)]} {
      set node_times($common) [arrival $common]
    }
    if {[llength $node_times($common)] == 2} {
      lassign $node_times($common) early late
      set value [expr {$late - $early}]
    }
  }
  set credits($leaf_a,$leaf_b) $value
  set credits($leaf_b,$leaf_a) $value
  return $value
}

# Collect the hold slack of every scan input at the hold corner, by instance id
proc scan_reorder::scan_input_slacks {chains} {
  variable corner
  set pins {}
  foreach chain $chains {
    foreach flop [dict get $chain flops] {
      lappend pins [sta::find_pin "[$flop getName]/SI"]
    }
  }
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count [llength $pins] \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [sta::sta_to_db_pin [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set id [[$pin getInst] getId]
    if {![dict exists $slacks $id] || $slack < [dict get $slacks $id]} {
      dict set slacks $id $slack
    }
  }
  return $slacks
}

proc scan_reorder::median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Estimate the hold slack of a link from flop a to flop b
proc scan_reorder::estimate {a b} {
  variable early
  variable late
  variable leaf
  variable offset
  return [expr {$early($a) - $late($b) + [credit $leaf($a) $leaf($b)] + $offset}]
}

proc scan_reorder::wire {a b} {
  variable x
  variable y
  return [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
}

proc scan_reorder::link_cost {a b} {
  variable slack_target
  variable microns_per_ps
  variable weight
  if {$a eq "head"} {
    return [wire $a $b]
  }
  set shortfall [expr {$slack_target - [estimate $a $b]}]
  set length [expr {$weight($a) * [wire $a $b]}]
  return [expr {$shortfall > 0 ? $length + $microns_per_ps * $shortfall : $length}]
}

# Sum the wire, the links short of the target and the cost of an order
proc scan_reorder::order_figures {order} {
  variable slack_target
  set length 0.0
  set short 0
  set cost 0.0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    set length [expr {$length + [wire $a $b]}]
    set cost [expr {$cost + [link_cost $a $b]}]
    if {[estimate $a $b] < $slack_target} {
      incr short
    }
  }
  return [list $length $short $cost]
}

# Order one chain back from the sink of its scan output: take each time the flop with the cheapest link to the
# flop taken before, from a grid of bins searched ring by ring until no nearer bin can hold a cheaper one. The
# last flop is the given one, or else never one of the excluded flops.
proc scan_reorder::order_chain {flops start_x start_y excluded {last ""}} {
  variable x
  variable y
  variable bin_size
  variable weight
  array set bins {}
  set low_i 1000000
  set high_i -1000000
  set low_j 1000000
  set high_j -1000000
  foreach flop $flops {
    set i [expr {int(floor($x($flop) / $bin_size))}]
    set j [expr {int(floor($y($flop) / $bin_size))}]
    lappend bins($i,$j) $flop
    set low_i [expr {min($low_i, $i)}]
    set high_i [expr {max($high_i, $i)}]
    set low_j [expr {min($low_j, $j)}]
    set high_j [expr {max($high_j, $j)}]
  }
  set order {}
  set current ""
  set here_x $start_x
  set here_y $start_y
  set left [llength $flops]
  if {$last ne ""} {
    set i [expr {int(floor($x($last) / $bin_size))}]
    set j [expr {int(floor($y($last) / $bin_size))}]
    set bins($i,$j) [lsearch -all -inline -not -exact $bins($i,$j) $last]
    if {![llength $bins($i,$j)]} {
      unset bins($i,$j)
    }
    lappend order $last
    set current $last
    set here_x $x($last)
    set here_y $y($last)
    incr left -1
  }
  while {$left > 0} {
    set ci [expr {int(floor($here_x / $bin_size))}]
    set cj [expr {int(floor($here_y / $bin_size))}]
    set best ""
    set best_cost 0.0
    set rings [expr {max(abs($ci - $low_i), abs($ci - $high_i), abs($cj - $low_j), abs($cj - $high_j))}]
    for {set ring 0} {$ring <= $rings} {incr ring} {
      if {$best ne "" && ($ring - 1) * $bin_size > $best_cost} {
        break
      }
      for {set i [expr {$ci - $ring}]} {$i <= $ci + $ring} {incr i} {
        if {$i < $low_i || $i > $high_i} {
          continue
        }
        set step [expr {abs($i - $ci) == $ring ? 1 : 2 * $ring}]
        for {set j [expr {$cj - $ring}]} {$j <= $cj + $ring} {incr j $step} {
          if {![info exists bins($i,$j)]} {
            continue
          }
          foreach flop $bins($i,$j) {
            if {$current eq ""} {
              if {$flop in $excluded} {
                continue
              }
              set cost [expr {$weight($flop) * (abs($x($flop) - $here_x) + abs($y($flop) - $here_y))}]
            } else {
              set cost [link_cost $flop $current]
            }
            if {$best eq "" || $cost < $best_cost} {
              set best $flop
              set best_cost $cost
            }
          }
        }
      }
    }
    if {$best eq ""} {
      error "scan_reorder: no flop of the chain can end it"
    }
    set i [expr {int(floor($x($best) / $bin_size))}]
    set j [expr {int(floor($y($best) / $bin_size))}]
    set bins($i,$j) [lsearch -all -inline -not -exact $bins($i,$j) $best]
    if {![llength $bins($i,$j)]} {
      unset bins($i,$j)
    }
    lappend order $best
    set current $best
    set here_x $x($best)
    set here_y $y($best)
    incr left -1
  }
  return [lreverse $order]
}

# Move the flops behind a long link, alone or with a few followers, to the cheapest place among their
# neighbours. The greedy order leaves a few stragglers that it reaches only at the end. The first and the last
# element stay.
proc scan_reorder::shorten_links {order} {
  variable x
  variable y
  variable long_link
  array set bins {}
  foreach id $order {
    lappend bins([expr {int(floor($x($id) / $long_link))}],[expr {int(floor($y($id) / $long_link))}]) $id
  }
  set count [llength $order]
  for {set round 0} {$round < 4} {incr round} {
    set slot 0
    foreach id $order {
      set position($id) $slot
      incr slot
    }
    set moved 0
    for {set index 1} {$index < $count - 1} {incr index} {
      set previous [lindex $order [expr {$index - 1}]]
      set first [lindex $order $index]
      if {[wire $previous $first] <= $long_link && [wire $first [lindex $order [expr {$index + 1}]]] <= $long_link} {
        continue
      }
      foreach length {1 2 3 4 6 8} {
        set end [expr {$index + $length - 1}]
        if {$end > $count - 2} {
          break
        }
        set last [lindex $order $end]
        set next [lindex $order [expr {$end + 1}]]
        set saving [expr {[link_cost $previous $first] + [link_cost $last $next] - [link_cost $previous $next]}]
        set places {}
        foreach {member side} [list $first 0 $last 1] {
          set i [expr {int(floor($x($member) / $long_link))}]
          set j [expr {int(floor($y($member) / $long_link))}]
          foreach di {-1 0 1} {
            foreach dj {-1 0 1} {
              if {![info exists bins([expr {$i + $di}],[expr {$j + $dj}])]} {
                continue
              }
              foreach other $bins([expr {$i + $di}],[expr {$j + $dj}]) {
                if {[wire $member $other] <= $long_link} {
                  lappend places [expr {$position($other) - $side}]
                }
              }
            }
          }
        }
        set best ""
        set best_change -0.001
        foreach place [lsort -integer -unique $places] {
          if {$place < 0 || $place > $count - 2 || ($place >= $index - 1 && $place <= $end)} {
            continue
          }
          set before [lindex $order $place]
          set behind [lindex $order [expr {$place + 1}]]
          set change [expr {[link_cost $before $first] + [link_cost $last $behind] - [link_cost $before $behind]
                            - $saving}]
          if {$change < $best_change} {
            set best $place
            set best_change $change
          }
        }
        if {$best ne ""} {
          set segment [lrange $order $index $end]
          set anchor [lindex $order $best]
          set order [lreplace $order $index $end]
          set order [linsert $order [expr {[lsearch -exact $order $anchor] + 1}] {*}$segment]
          set slot 0
          foreach id $order {
            set position($id) $slot
            incr slot
          }
          incr moved
          break
        }
      }
    }
    if {!$moved} {
      break
    }
  }
  return $order
}

proc scan_reorder::center {instance} {
  set box [$instance getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Place the sink that leads to a chain's scan output, a port or a buffer pin
proc scan_reorder::sink_place {sink} {
  if {![string match *dbBTerm* $sink]} {
    return [center [$sink getInst]]
  }
  set box [$sink getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_reorder::end_link {chain id} {
  variable x
  variable y
  lassign [sink_place [dict get $chain tail]] sink_x sink_y
  return [expr {abs($x($id) - $sink_x) + abs($y($id) - $sink_y)}]
}

# Connect the chain's flops in the new order: the first to the head net, each scan input to the previous
# flop's QN net and the scan output's sink to the last QN net
proc scan_reorder::reconnect {chain order} {
  set block [ord::get_db_block]
  foreach flop [dict get $chain flops] {
    [$flop findITerm SI] disconnect
  }
  set tail [dict get $chain tail]
  $tail disconnect
  [[lindex $order 0] findITerm SI] connect [dict get $chain head]
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    set net [[$previous findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_net_[$previous getId]]
      [$previous findITerm QN] connect $net
    }
    [$flop findITerm SI] connect $net
  }
  set last [[lindex $order end] findITerm QN]
  if {[$last getNet] eq "NULL"} {
    set net [odb::dbNet_create $block scan_net_[[lindex $order end] getId]]
    $last connect $net
  }
  $tail connect [$last getNet]
}

# Remove the buffers of the old links that drive nothing now
proc scan_reorder::remove_idle_buffers {buffers} {
  set buffers [lsort -unique $buffers]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach buffer $buffers {
      set net [output_net $buffer]
      if {[loads $net]} {
        lappend kept $buffer
        continue
      }
      odb::dbInst_destroy $buffer
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
    set buffers $kept
  }
  return $removed
}

# Reorder every stitched chain against the built tree, for a hold repair with the given margin in ps
proc scan_reorder::run {hold_margin} {
  variable corner
  variable target_above_margin
  variable early
  variable late
  variable leaf
  variable leaf_paths
  variable x
  variable y
  variable offset
  variable slack_target
  variable weight
  variable critical_slack
  variable critical_weight
  set start [clock seconds]
  set slack_target [expr {$hold_margin + $target_above_margin}]
  foreach cache {credits node_times paths roots} {
    variable $cache
    array unset $cache
  }

  # Trace and check the stitched chains
  set chains [trace_chains]
  puts "scan_reorder: [llength $chains] stitched chains traced"
  if {[check_chains $chains]} {
    error "scan_reorder: the stitched chains break the rules"
  }

  # Read each flop's clock arrival and clock path at the hold corner, and its QN setup slack
  sta::worst_slack_cmd min
  set critical 0
  foreach chain $chains {
    foreach flop [dict get $chain flops] {
      set id [$flop getId]
      set instance($id) $flop
      set times [arrival "[$flop getName]/CLK"]
      if {[llength $times] != 2} {
        error "scan_reorder: no clock arrival at [plain [$flop getName]]/CLK at $corner"
      }
      lassign $times early($id) late($id)
      set net [[$flop findITerm CLK] getNet]
      set leaf($id) [$net getId]
      if {![info exists leaf_paths($leaf($id))]} {
        set leaf_paths($leaf($id)) [clock_path $net]
      }
      lassign [center $flop] x($id) y($id)
      set setup_slack [get_property [sta::find_pin "[$flop getName]/QN"] slack_max]
      set weight($id) 1.0
      if {$setup_slack ne "" && $setup_slack < $critical_slack} {
        set weight($id) $critical_weight
        incr critical
      }
    }
  }
  puts "scan_reorder: $critical scan flops drive a QN net within $critical_slack ps of setup"

  # Fit the constant part of the estimate, which is the clock-to-QN delay less the uncertainty and the hold
  # time, to the direct links as stitched
  set slacks [scan_input_slacks $chains]
  set offset 0.0
  set residuals {}
  foreach chain $chains {
    set flops [dict get $chain flops]
    foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
      set a [$previous getId]
      set b [$flop getId]
      if {![dict exists $slacks $b] || [[$flop findITerm SI] getNet] ne [[$previous findITerm QN] getNet]} {
        continue
      }
      lappend residuals [expr {[dict get $slacks $b] - [estimate $a $b]}]
    }
  }
  if {[llength $residuals] < 10} {
    error "scan_reorder: only [llength $residuals] timed direct links to fit the estimate"
  }
  set offset [median $residuals]
  set deviation [median [lmap value $residuals {expr {abs($value - $offset)}}]]
  puts [format "scan_reorder: estimate fitted on %d links, offset %.1f ps, median deviation %.1f ps" \
    [llength $residuals] $offset $deviation]

  # Order each chain, and keep the old order where the new one does not cost less or the end can't move
  set orders {}
  foreach chain $chains {
    set flops [lmap flop [dict get $chain flops] {$flop getId}]
    if {[dict get $chain tail] eq ""} {
      puts "scan_reorder: [dict get $chain input] ends in buffers that drive other loads, old order kept"
      lappend orders {}
      continue
    }

    # Keep the stitcher's last flop, which the crossing entries name as the chain's end, and order back from it
    set stages {}
    foreach flop $flops {
      if {[first_stage $instance($flop)]} {
        lappend stages $flop
      }
    }
    lassign [sink_place [dict get $chain tail]] start_x start_y
    set order [order_chain $flops $start_x $start_y $stages [lindex $flops end]]

    # Shorten the long links, counting the wire from the scan input's driver to the first flop
    set driver [[dict get $chain head] getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [center [$driver getInst]] x(head) y(head)
    } else {
      lassign [sink_place [[ord::get_db_block] findBTerm [dict get $chain input]]] x(head) y(head)
    }
    set order [lrange [shorten_links [concat head $order]] 1 end]

    lassign [order_figures $flops] old_wire old_short old_cost
    lassign [order_figures $order] new_wire new_short new_cost
    set keep [expr {$new_cost >= $old_cost}]
    puts [format "scan_reorder: %s %d flops, links under %.0f ps %d to %d, wire %.0f to %.0f um, last link %.1f to %.1f um%s" \
      [dict get $chain input] [llength $flops] $slack_target $old_short $new_short $old_wire $new_wire \
      [end_link $chain [lindex $flops end]] [end_link $chain [lindex $order end]] \
      [expr {$keep ? ", old order kept" : ""}]]
    lappend orders [expr {$keep ? {} : $order}]
  }

  # Connect the new orders and drop the buffers left idle
  set removed 0
  foreach chain $chains order $orders {
    if {![llength $order]} {
      continue
    }
    reconnect $chain [lmap id $order {set instance($id)}]
    incr removed [remove_idle_buffers [dict get $chain buffers]]
  }
  puts "scan_reorder: $removed idle scan buffers removed"

  # Trace the chains again and check them against the rules and their old flop sets
  set new_chains [trace_chains]
  if {[check_chains $new_chains $chains]} {
    error "scan_reorder: the reordered chains break the rules"
  }
  estimate_parasitics -placement
  puts "scan_reorder: took [expr {[clock seconds] - $start}] s"
}

# ECO steps shared by both levels

# Note where every cell stands and what it is, so that new, resized and moved cells can be found after repair
proc cell_state {instance} {
  return [list [$instance getLocation] [[$instance getMaster] getName] [$instance getOrient]]
}

proc eco_snapshot {} {
  set state {}
  foreach instance [[ord::get_db_block] getInsts] {
    dict set state [$instance getName] [cell_state $instance]
  }
  return $state
}

proc eco_unchanged {state instance} {
  set name [$instance getName]
  return [expr {[dict exists $state $name] && [dict get $state $name] eq [cell_state $instance]}]
}

# Legalise only the new and resized cells: lock the others, which keep their routes
proc eco_legalise {state max_displacement} {
  set locked {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && [eco_unchanged $state $instance]} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  puts "eco: [llength $locked] cells locked for legalisation"
  detailed_placement -max_displacement $max_displacement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# Take the wires off every net of a new, resized or moved cell, and route those nets again
proc eco_reroute {state drc_report} {
  set touched {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[eco_unchanged $state $instance]} {
      continue
    }
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"

  # Bound the rounds of rip-up and reroute as the full global route does: unbounded, the top's incremental
  # route of the repair's nets ran for over an hour on T7
  global_route -end_incremental -allow_congestion -congestion_iterations 10
  set step_start [clock seconds]
  if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }

    # Route every net again from its guide when a pin of an untouched net has lost its access point
    # (DRT-1231), as on run R7 with two scan enable pins beside the repair's cells
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      set wire [$net getWire]
      if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
    puts "eco: $message, so the wires of all $count routed nets were taken off"
    detailed_route -output_drc $drc_report -verbose 1
  }
  puts "eco: detailed route [expr {[clock seconds] - $step_start}] s"
}

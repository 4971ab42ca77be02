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

# Take the wires off a list of nets
proc eco_destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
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
  if {![dict size $touched]} {
    puts "eco: no cell changed, so the routes stand"
    return
  }
  eco_destroy_wires [dict values $touched]
  puts "eco: [dict size $touched] nets to route again"

  # Bound the rounds of rip-up and reroute as the full global route does: unbounded, the top's incremental
  # route of the repair's nets ran for over an hour on T7
  global_route -end_incremental -allow_congestion -congestion_iterations 10

  # A routed pin of an untouched net can lose its access point beside the repair's cells (DRT-1231, as on
  # run R7 with two scan enable pins, and on R8 with one). Take the wires off the nets that the router names
  # and route again. The error names the pins only in the router's messages, which are caught as they print.
  set step_start [clock seconds]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output]
    if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt == 5} {
      error "eco: detailed route failed ($message) on attempt $attempt"
    }
    foreach {match instance_name term_name} $pins {
      set instance [[ord::get_db_block] findInst $instance_name]
      if {$instance eq "NULL"} {
        error "eco: the router named an unknown instance $instance_name"
      }
      set net [[$instance findITerm $term_name] getNet]
      eco_destroy_wires [list $net]
      puts "eco: $instance_name/$term_name has no access point, so the wires of [$net getName] were taken off"
    }
  }
  puts "eco: detailed route [expr {[clock seconds] - $step_start}] s"
}

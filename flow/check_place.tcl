# Placement checks
source flow/kit.tcl

# Run the checks on four threads
set_thread_count 4
read_corner_libraries SS
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_place: FAIL $message"
}

# Run a script and keep its status, result and printed text
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  return [list $status $result $text]
}

# Designed exceptions: level, check_setup section, item pattern and reason
set exceptions {
  {mmf_pipe no_input_delay {^(fab_rst_n|pipe_rst_n)$}
    "The resets assert asynchronously and are bounded from the port by set_max_delay; the synchronizers retime their release."}
  {mmf_pipe no_output_delay {^pipe_clk_out$}
    "pipe_clk_out forwards the selected pipe clock as a generated clock, so it has no output delay."}
  {mmf_pipe unconstrained {^pipe_clk_out$}
    "pipe_clk_out forwards the selected pipe clock as a generated clock and ends no data path."}
  {mmf_top no_input_delay {^(fab_rst_n|pipe[0-7]_rst_n)$}
    "The resets assert asynchronously and are bounded from the port by set_max_delay; the synchronizers retime their release."}
  {mmf_top no_input_delay {^scan_clk$}
    "scan_clk reaches only the root test mux, which the flow SDC holds on fab_clk; scan_shift times it as a clock."}
  {mmf_top no_output_delay {^pipe[0-7]_clk_out$}
    "Each pipeN_clk_out forwards its partition's selected clock as a generated clock, so it has no output delay."}
  {mmf_top unconstrained {^pipe[0-7]_clk_out$}
    "Each pipeN_clk_out forwards its partition's selected clock as a generated clock and ends no data path."}
  {mmf_top unconstrained {^u_pipe[0-7]/(fab_rst_n|pipe_rst_n)$}
    "The partition view has no check on its reset pins; the partition's own SDC bounds each reset to its synchronizer."}
}

# Read the flow SDC; every warning is an object that matched nothing
lassign [capture {read_sdc $::env(FLOW_SDC)}] status result text
if {$status != 0} {
  fail "read_sdc $::env(FLOW_SDC): $result"
}
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} {
    fail "read_sdc: $line"
  }
}
puts "check_place: read $::env(FLOW_SDC)"

# Run check_setup and sort its lines into sections
set section_patterns {
  no_input_delay {^input ports? missing set_input_delay$}
  no_output_delay {^output ports? missing set_output_delay$}
  unclocked {^unclocked register/latch pins?$}
  multiple_clock {^register/latch pins? with multiple clocks$}
  unconstrained {^unconstrained endpoints?$}
  loops {^combinational loops? in the design$}
  generated_clocks {^generated clocks? not connected to a clock source$}
}
lassign [capture {check_setup -verbose}] status result text
if {$status != 0} {
  fail "check_setup: $result"
}
set section ""
set counts [dict create]
set items [dict create]
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count title]} {
    set section ""
    dict for {key pattern} $section_patterns {
      if {[regexp $pattern $title]} {
        set section $key
      }
    }
    if {$section eq ""} {
      fail "check_setup: unparsed line '$line'"
      continue
    }
    dict set counts $section $count
    dict set items $section {}
  } elseif {$section ne "" && [regexp {^  (\S.*)$} $line -> item]} {
    dict lappend items $section $item
  } else {
    fail "check_setup: unparsed line '$line'"
  }
}

# Hold each listed item to the exceptions of this level
set used [dict create]
dict for {section listed} $items {
  if {$section ne "loops" && [llength $listed] != [dict get $counts $section]} {
    fail "check_setup: $section announces [dict get $counts $section] items and lists [llength $listed]"
  }
  set unexcepted {}
  foreach item $listed {
    set excepted 0
    foreach exception $exceptions {
      lassign $exception exception_level exception_section pattern reason
      if {$exception_level eq $level && $exception_section eq $section && [regexp $pattern $item]} {
        dict lappend used $exception $item
        set excepted 1
        break
      }
    }
    if {!$excepted} {
      lappend unexcepted $item
    }
  }
  foreach item [lrange $unexcepted 0 9] {
    fail "check_setup $section: $item"
  }
  if {[llength $unexcepted] > 10} {
    fail "check_setup $section: [expr {[llength $unexcepted] - 10}] more"
  }
}

# Report each exception once, and fail one that no longer matches
foreach exception $exceptions {
  lassign $exception exception_level exception_section pattern reason
  if {$exception_level ne $level} {
    continue
  }
  if {![dict exists $used $exception]} {
    fail "exception $exception_section $pattern matches nothing, so it must be removed"
    continue
  }
  set matched [dict get $used $exception]
  puts "check_place: excepted $exception_section [llength $matched] ([lrange $matched 0 3]): $reason"
}
puts "check_place: check_setup done"

# Check the legality of the placement
lassign [capture {check_placement -verbose}] status result text
if {$status != 0} {
  fail "check_placement: $result"
  foreach line [lrange [split [string trim $text] "\n"] 0 20] {
    puts "check_place:   $line"
  }
}
puts "check_place: check_placement done"

# Index the routing tracks of the macro pin layers
set tech [ord::get_db_tech]
proc on_track {layer rect} {
  global block tracks
  set name [$layer getName]
  if {![info exists tracks($name)]} {
    set tracks($name) [dict create]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || $grid eq ""} {
      return 0
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set positions [$grid getGridY]
    } else {
      set positions [$grid getGridX]
    }
    foreach position $positions {
      dict set tracks($name) $position 1
    }
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
  } else {
    set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
  }
  return [dict exists $tracks($name) $centre]
}

# Check that each macro is fixed, inside the core, clear of the others and with its pins on the tracks
set core [$block getCoreArea]
set grid_step [$tech getManufacturingGrid]
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) leaves the core"
  }
  if {[$box xMin] % $grid_step != 0 || [$box yMin] % $grid_step != 0} {
    fail "macro $name at ([$box xMin] [$box yMin]) is off the manufacturing grid"
  }
  set off_track 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if {![on_track [$shape getTechLayer] [$iterm getBBox]]} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    fail "macro $name has $off_track signal pins off the routing tracks"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
puts "check_place: [llength $macros] macros checked"

# Find the supply nets
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
if {[llength $supply_nets] == 0} {
  fail "the block has no supply net"
}

# Check that every instance's supply pins are on a supply net
set supply_pins [dict create]
set unconnected 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set master_name [$master getName]
  if {![dict exists $supply_pins $master_name]} {
    set names {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend names [list [$mterm getName] [$mterm getSigType]]
      }
    }
    dict set supply_pins $master_name $names
  }
  set names [dict get $supply_pins $master_name]
  if {[llength $names] == 0} {
    fail "cell $master_name of [$instance getName] has no supply pin"
  }
  foreach pin $names {
    lassign $pin pin_name pin_type
    set net [[$instance findITerm $pin_name] getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $pin_type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$instance getName]/$pin_name is not on a $pin_type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}

# Check that each supply net's grid is in one piece
foreach net $supply_nets {
  set net_name [$net getName]
  lassign [capture {check_power_grid -net $net_name}] status result text
  if {$status != 0 || $result != 1} {
    fail "check_power_grid -net $net_name: $result"
  }
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\[INFO PSM-0040\]} $line]} {
      fail "check_power_grid -net $net_name: $line"
    }
  }
  puts "check_place: check_power_grid -net $net_name done"
}

# Give the verdict
if {$failures > 0} {
  puts "check_place: $level FAILED with $failures failures"
  exit 1
}
puts "check_place: $level passed"

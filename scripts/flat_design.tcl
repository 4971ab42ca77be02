# Flat top with its partitions, one mode and corner
set flat_start [clock seconds]

proc flat_say {text} {
  puts "$::flat_tag: $text"
  flush stdout
}

proc flat_fail {text} {
  puts "$::flat_tag: FAIL: $text"
  flush stdout
  exit 1
}

proc flat_need {path what} {
  if {$path eq "" || ![file isfile $path]} {
    flat_fail "no $what [expr {$path eq "" ? "(unset)" : $path}]"
  }
}

# Take the settings and refuse missing inputs
foreach name {MODE CORNER TOP_NETLIST PIPE_NETLIST TOP_SPEF PIPE_SPEF BOUNDARY_SPEF PARASITICS CLOCKS OUT_DIR
              ANNOTATION_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set partitions {u_pipe0 u_pipe1 u_pipe2 u_pipe3 u_pipe4 u_pipe5 u_pipe6 u_pipe7}
set top_sdc constraints/mmf_top/$mode.sdc
set flat_sdc constraints/flat/$mode.sdc
flat_need $::env(TOP_NETLIST) "top netlist"
flat_need $::env(PIPE_NETLIST) "partition netlist"
flat_need $::env(TOP_SPEF) "top SPEF"
flat_need $::env(PIPE_SPEF) "partition SPEF"
flat_need $::env(BOUNDARY_SPEF) "stitched boundary SPEF"
flat_need $top_sdc "top SDC"
flat_need $flat_sdc "flat SDC"
if {$::env(CLOCKS) ni {propagated ideal}} {
  flat_fail "CLOCKS is '$::env(CLOCKS)', not propagated or ideal"
}
flat_say "$mode $corner, parasitics $::env(PARASITICS), clocks $::env(CLOCKS)"
if {$::env(CLOCKS) eq "ideal"} {
  flat_say "NOTE: ideal clocks, for a stage without a clock tree; no figure of this run is a sign-off figure"
}

# Read the kit's libraries of the corner, as the flow does. In sta the kit's thread setting is dropped, because
# sta takes its threads from the command line, and its message suppression goes by another name.
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} { suppress_msg $id }
}
source flow/kit.tcl
read_corner_libraries $corner

# Link the top over the partition's netlist
flat_say "reading $::env(PIPE_NETLIST) and $::env(TOP_NETLIST)"
read_verilog $::env(PIPE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design mmf_top} error]} {
  flat_fail "link_design mmf_top: $error"
}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "mmf_pipe"} {
    flat_fail "$partition is not a linked mmf_pipe instance"
  }
}

# Allow black boxes only for cells without logic
set leaf_count 0
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  incr leaf_count
  if {[get_property $instance liberty_cell] eq "NULL"} {
    dict incr black_boxes [get_property $instance ref_name]
  }
}
dict for {name count} $black_boxes {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    flat_fail "$count instances of $name have no Liberty cell"
  }
  flat_say "$count instances of $name left as black boxes, since they hold no logic"
}
flat_say "linked: [expr {$leaf_count - [tcl::mathop::+ 0 {*}[dict values $black_boxes]]}] cells with timing views"

# Read the top's parasitics, the partition's on each instance, then the stitched boundary nets
proc read_top_parasitics {} {
  flat_say "reading $::env(TOP_SPEF)"
  read_spef $::env(TOP_SPEF)
}
proc read_boundary_parasitics {} {
  flat_say "reading $::env(BOUNDARY_SPEF)"
  read_spef $::env(BOUNDARY_SPEF)
}
read_top_parasitics
foreach partition $partitions {
  flat_say "reading $::env(PIPE_SPEF) on $partition"
  read_spef -path $partition $::env(PIPE_SPEF)
}
read_boundary_parasitics

# Check the annotation of every driver. A driver whose net has no load, such as a clock tree's dummy load or an
# unread input, has nothing to annotate and is left out.
proc connected_pins {pin} {
  set pins {}
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return $pins
  }
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::find_pin $name]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    flat_fail "unannotated driver $name is neither a pin nor a port"
  }
  return [llength [lmap other [connected_pins $pin] {
    if {![$other is_load]} continue
    set other
  }]]
}
set annotation_report $::env(OUT_DIR)/annotation_${mode}_$corner.rpt
file mkdir $::env(OUT_DIR)
report_parasitic_annotation -report_unannotated > $annotation_report
set channel [open $annotation_report]
set section ""
set unloaded 0
set missing {}
set counts {}
foreach line [split [read $channel] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {[regexp {^ (\S.*)$} $line -> driver] && $section eq "unannotated"} {
    if {[load_count $driver] == 0} {
      incr unloaded
    } else {
      lappend missing $driver
    }
  } elseif {[regexp {^ (\S.*)$} $line -> driver] && $section eq "partially unannotated"} {
    lappend missing $driver
  } elseif {$line ne "" && ![regexp {^  \S} $line]} {
    flat_fail "unparsed line in $annotation_report: $line"
  }
}
close $channel
if {[dict size $counts] != 2} {
  flat_fail "unparsed annotation report $annotation_report"
}
set tolerance $::env(ANNOTATION_TOLERANCE)
flat_say "annotation: [dict get $counts unannotated] unannotated drivers, $unloaded of them without a load,\
  [dict get $counts {partially unannotated}] partially unannotated; [llength $missing] count against the tolerance of\
  $tolerance, listed in $annotation_report"
if {[llength $missing] > $tolerance} {
  flat_fail "[llength $missing] loaded drivers lack parasitics, more than the tolerance of $tolerance\
    (first: [join [lrange $missing 0 4] {, }])"
}
# Find the register clock pins that a clock reaches with one edge only. OpenSTA keeps only the conditional falling
# arc of the kit's integrated clock gates when case analysis holds their SE pin at 1, as in scan shift, so the
# registers behind them get no rising edge and go untimed.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}
proc one_edge_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    if {![finite [get_property $pin arrival_max_rise]] || ![finite [get_property $pin arrival_max_fall]]} {
      lappend found $pin
    }
  }
  return $found
}

# Skip the top SDC's cuts on partition views, since a hierarchical instance has no arcs of its own. The flat
# SDC cuts the clock inside each partition instead.
set skipped {}
rename set_disable_timing flat_disable_timing
proc set_disable_timing {args} {
  set objects [lindex $args end]
  if {[llength $objects] == 1 && [sta::is_object $objects] && [sta::object_type $objects] eq "Instance"
      && [get_property $objects is_hierarchical]} {
    lappend ::skipped "set_disable_timing [lrange $args 0 end-1] [get_full_name $objects]"
    return
  }
  uplevel 1 [list flat_disable_timing {*}$args]
}

# Hide the pipe registers from the pipe clocks while the top SDC is read. The top's pipe bus budgets count from
# the pipe clock port, since the top alone has no register on a pipe clock, and the SDC's mean-arrival
# reference would otherwise move them by the partition's tree insertion.
set hidden_names {}
foreach partition $partitions {
  foreach cell {u_fast_gate u_slow_gate u_fast_clock_inv u_slow_clock_inv} {
    lappend hidden_names $partition/u_clock/$cell
  }
}
set hidden [get_cells -quiet $hidden_names]
if {[llength $hidden] != 4 * [llength $partitions]} {
  flat_fail "found [llength $hidden] of the [expr {4 * [llength $partitions]}] pipe clock gates and inverters"
}
set_disable_timing -from A -to Y $hidden

# Read the mode's top SDC
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
flat_say "reading $top_sdc"
read_sdc $top_sdc
foreach line $skipped {
  flat_say "skipped from the top SDC: $line"
}
set referenced [array names ::clock_arrival::chosen pipe*]
if {[llength $referenced]} {
  flat_fail "pipe clock budgets took a register reference: $referenced"
}
unset_disable_timing -from A -to Y $hidden
flat_say "pipe clock arcs restored; a missing-path warning above on a forwarded clock came from hiding them"

# Add the flat run's own constraints
flat_say "reading $flat_sdc"
read_sdc $flat_sdc
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Read the top's parasitics again, because a port load set after read_spef is timed wrongly until then
read_top_parasitics
read_boundary_parasitics

flat_say "session set up in [expr {[clock seconds] - $flat_start}] s"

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
foreach name {MODE CORNER TOP_NETLIST PIPE_NETLIST TOP_SPEF PIPE_SPEF BOUNDARY_SPEF PARASITICS DATABASES CLOCKS
              OUT_DIR ANNOTATION_TOLERANCE} {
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
flat_say "databases $::env(DATABASES)"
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
# Count the register pins that the mode leaves untimed: clock pins without a clock, clock pins that a clock
# reaches with one edge only, and data pins that hold no constant and have neither a setup nor a hold check, apart
# from the exempt pins (a dict of names)
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}
proc register_coverage {{exempt {}}} {
  set unclocked {}
  set one_edge {}
  set untimed {}
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} {
      lappend unclocked $pin
    } elseif {![finite [get_property $pin arrival_max_rise]] || ![finite [get_property $pin arrival_max_fall]]} {
      lappend one_edge $pin
    }
  }
  foreach pin [all_registers -data_pins] {
    if {[sta::pin_sim_logic_value $pin] ne "X" || [dict exists $exempt [get_full_name $pin]]} {
      continue
    }
    if {![finite [get_property $pin slack_max]] && ![finite [get_property $pin slack_min]]} {
      lappend untimed $pin
    }
  }
  return [list $unclocked $one_edge $untimed]
}

# Say the coverage and return the misses, each with its first pin
proc coverage_misses {coverage} {
  set misses {}
  foreach pins $coverage what {"register clock pins without a clock" "register clock pins reached by one edge only"
                               "register data pins without a timing check"} {
    flat_say "coverage: [llength $pins] $what"
    if {[llength $pins]} {
      lappend misses "[llength $pins] $what (first: [get_full_name [lindex $pins 0]])"
    }
  }
  return $misses
}

# Trace a net through buffers and inverters to the pins that it drives, as {value pins}
proc buffered_loads {net value} {
  set found {}
  set queue [list [list $net $value]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_load] || [$pin is_hierarchical] || [$pin is_top_level_port]} {
        continue
      }
      set cell [get_property [$pin instance] liberty_cell]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        set output [get_pins -of_objects [$pin instance] -filter "direction == output"]
        lappend queue [list [$output net] [expr {[$cell is_inverter] ? !$level : $level}]]
      } else {
        dict lappend found $level $pin
      }
    }
    $pins finish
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

# Skip the top SDC's clock sense on partition pins for the same reason. It keeps the forwarded clocks off the
# view's falling-edge arcs, and the flat netlist carries each pipe clock to pipe_clk_out through buffers alone.
rename set_sense flat_sense
proc set_sense {args} {
  set objects [lindex $args end]
  if {[llength $objects] && [llength [lmap pin $objects {
        if {[sta::is_object $pin] && [sta::object_type $pin] eq "Pin" && [$pin is_hierarchical]} continue
        set pin
      }]] == 0} {
    lappend ::skipped "set_sense on [join [lmap pin $objects {get_full_name $pin}] { }]"
    return
  }
  uplevel 1 [list flat_sense {*}$args]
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

# Find the chain heads on the pipe trees, whose setup the flat SDC drops in the functional modes because scan_en
# holds them in capture, as a dict of SI pin names. Every pin that a scan input drives must be an SI pin with its
# SE held at 0 there.
proc pipe_chain_heads {} {
  set chain_heads [dict create]
  if {$::mode eq "scan_shift"} {
    return $chain_heads
  }
  set heads 0
  foreach net [get_nets scan_in*] {
    dict for {level pins} [buffered_loads $net 1] {
      foreach pin $pins {
        set name [get_full_name $pin]
        set instance [get_full_name [$pin instance]]
        set enable [sta::find_pin $instance/SE]
        if {[get_property $pin lib_pin_name] ne "SI" || $enable eq "NULL" || [sta::pin_sim_logic_value $enable] ne "0"} {
          flat_fail "scan input reaches $name, which is not an SI pin with its SE held at 0"
        }
        incr heads
        set clocks [lmap clock [get_property [sta::find_pin $instance/CLK] clocks] {get_property $clock name}]
        if {[lsearch -glob $clocks pipe*] >= 0} {
          dict set chain_heads $name 1
        }
      }
    }
  }
  if {![dict size $chain_heads]} {
    flat_fail "no chain head on a pipe tree is reached from a scan input"
  }
  flat_say "$heads chain heads reached from the scan inputs, each an SI pin with SE held at 0,\
    [dict size $chain_heads] of them on pipe trees"
  return $chain_heads
}

# Check that the mode leaves the clock gates' test enables free and holds every scan flop in shift. OpenSTA drops
# the kit gate's only rising CLK to GCLK arc once a test enable at 1 makes its conditional falling arc true,
# which would leave every gated register untimed.
set freed_enables {}
if {$mode eq "scan_shift"} {
  set gates 0
  set held 0
  foreach pin [get_pins -hierarchical */SE] {
    set name [get_full_name $pin]
    set value [sta::pin_sim_logic_value $pin]
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      if {$value ne "X"} {
        flat_fail "clock gate test enable $name is held at $value"
      }
      lappend freed_enables $name
      incr gates
    } elseif {$value ne "1"} {
      flat_fail "scan flop enable $name is not held at 1 but at $value"
    } else {
      incr held
    }
  }
  if {!$gates || !$held} {
    flat_fail "found $gates clock gate test enables and $held scan flop enables"
  }
  flat_say "$held scan flop enables held at 1, $gates clock gate test enables free"
}

# Read the top's parasitics again, because a port load set after read_spef is timed wrongly until then
read_top_parasitics
read_boundary_parasitics

flat_say "session set up in [expr {[clock seconds] - $flat_start}] s"

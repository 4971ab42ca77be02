# Partition clock trees
source flow/kit.tcl
set_thread_count 6
set stage_start [clock seconds]

# Read the slow corner for setup and the fast one for hold
source flow/corners_pipe.tcl
read_setup_hold_corners
read_db $build_dir/4_place.odb
read_sdc $::env(FLOW_SDC)
set_kit_rc
set_kit_dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the glitch-free mux beside the pipe clock pins. Placement pulls it to the inner edge with its fabric-side
# select flop, which would start the pipe tree 70 um from its clock ports.
set mux_cells {u_fast_clock_inv u_slow_clock_inv u_fast_enable_first u_fast_enable_second u_slow_enable_first
  u_slow_enable_second u_fast_gate u_slow_gate u_clock_or u_test_mode_inv u_test_mux}
set clock_pin [[$block findBTerm pipe_clk_fast] getBBox]
set mux_x [expr {[$clock_pin xMin] - 4500}]
set mux_y [$clock_pin yMin]
set moved {}
foreach name $mux_cells {
  lappend moved [$block findInst u_clock/$name]
}

# Take along the mux's gates that feed those cells, such as the enable chains' inverters
set added 1
while {$added} {
  set added 0
  foreach instance [$block getInsts] {
    if {![string match u_clock/* [$instance getName]] || [[$instance getMaster] isSequential] || $instance in $moved} {
      continue
    }
    foreach iterm [$instance getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink getInst] in $moved} {
          lappend moved $instance
          set added 1
          break
        }
      }
    }
  }
}
foreach instance $moved {
  $instance setLocation $mux_x $mux_y
  $instance setPlacementStatus PLACED
}

# Give the mux's clock path fast cells of the same function, because it adds to every pipe register's insertion
foreach {name master} {u_fast_gate AND2x4_ASAP7_75t_L u_slow_gate AND2x4_ASAP7_75t_L u_clock_or OR2x4_ASAP7_75t_L
                       u_test_mux AO22x2_ASAP7_75t_L} {
  [$block findInst u_clock/$name] swapMaster [$db findMaster $master]
}
detailed_placement
foreach instance $moved {
  lassign [$instance getLocation] x y
  puts [format "cts_pipe: %s at %.2f %.2f um" [$instance getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Take the pins that are no sinks off the clock nets while the trees are built: the test mux's fabric clock input
# (scan shift only), the mux's enable inverters and the forwarded clock's port buffer. Left on, each makes the
# tree builder buffer the net for a single far sink.
set out_buffer [[[[$block findBTerm pipe_clk_out] getNet] getFirstOutput] getInst]
set held {}
foreach term [list u_clock/u_test_mux/B1 u_clock/u_fast_clock_inv/A u_clock/u_slow_clock_inv/A \
                   [$out_buffer getName]/A] {
  set iterm [$block findITerm $term]
  lappend held $iterm [$iterm getNet]
  $iterm disconnect
}

# Build the trees: the fabric tree from its inner-edge pin, the pipe tree from the test mux at the outer edge.
# Leaves take at most 40 sinks, because a BUFx16f leaf with the 51 bus output registers of run R6 reached
# 60.6 ps of slew at TT against the 60 ps limit.
set cts_start [clock seconds]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 100 -apply_ndr none
puts "cts_pipe: trees built in [expr {[clock seconds] - $cts_start}] s"

# Put the held pins back
foreach {iterm net} $held {
  $iterm connect $net
}

# Hang the test mux's fabric clock input on the fabric tree's clock-gate leaf nearest to it. In scan shift the
# pipe tree then arrives with the gated fabric registers, where the port fabric root would make it 40 ps early.
set test_input [$block findITerm u_clock/u_test_mux/B1]
lassign [[$test_input getInst] getLocation] mux_x mux_y
set nearest ""
set distance 0
foreach instance [$block getInsts] {
  if {![string match clkbuf_leaf_*_fab_clk [$instance getName]]} {
    continue
  }
  lassign [$instance getLocation] x y
  set gap [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
  if {$nearest eq "" || $gap < $distance} {
    set nearest $instance
    set distance $gap
  }
}
$test_input disconnect
$test_input connect [[$nearest findITerm Y] getNet]
puts "cts_pipe: test mux fabric clock from [$nearest getName], [expr {$distance / $dbu}] um away"

# Feed the forwarded clock from the pipe tree's leaf buffer nearest its pin, so that pipe_clk_out leaves with
# the bus registers' latency
set root_net [[$block findITerm u_clock/u_test_mux/Y] getNet]
lassign [$out_buffer getLocation] out_x out_y
set nearest ""
set distance 0
foreach instance [$block getInsts] {
  if {![string match "clkbuf_leaf_*_[$root_net getName]" [$instance getName]]} {
    continue
  }
  lassign [$instance getLocation] x y
  set gap [expr {abs($x - $out_x) + abs($y - $out_y)}]
  if {$nearest eq "" || $gap < $distance} {
    set nearest $instance
    set distance $gap
  }
}
set out_input [$out_buffer findITerm A]
$out_input disconnect
$out_input connect [[$nearest findITerm Y] getNet]
puts "cts_pipe: pipe_clk_out from [$nearest getName], [expr {$distance / $dbu}] um away"

# Read the constraints again against the built tree, so that the port budgets count from its mean arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Order the scan chains again against the built tree, aiming at 15 ps of shift hold on every link so that few
# links need the scan shift repair's buffers. Stitched by location before it, 4,248 scan inputs were within
# 8 ps, most of them from clock derating where two linked flops part near the root.
source flow/scan_reorder.tcl
scan_reorder::run 15
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/stage/5_1_tree.odb

# Repair slew with a margin for the routed wires' resistance, and split every net of more than 32 loads. On run
# R8 a 91-sink FIFO net that the estimate gave 248 ps of slew reached 417 ps once routed, against the kit's
# 320 ps. On R11's larger outline the margin alone left it over the limit after the route, and the ECO's split of
# it (a new net of 45 loads) left 65 detailed-route violations.
set repair_start [clock seconds]
set_max_fanout 32 [current_design]
repair_design -slew_margin 30 -cap_margin 20

# Repair setup at the slow corner, then hold with a margin, which the fast corner sets. Routing took 8.25 ps off
# a scan input path into the fabric tree on R11 (scan_in[0], -0.25 ps in sign-off), so the margin is 10 ps.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -repair_tns 100
puts "cts_pipe: repair took [expr {[clock seconds] - $repair_start}] s"

# Legalise the repair buffers and connect their supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
write_db $build_dir/stage/5_2_repair.odb
puts "cts_pipe: stage took [expr {[clock seconds] - $stage_start}] s"

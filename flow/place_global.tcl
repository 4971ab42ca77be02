# Global placement
source flow/kit.tcl
read_corner_libraries SS
read_db $build_dir/3_pdn.odb
read_sdc $::env(FLOW_SDC)
set_kit_rc
set_kit_dont_use

# Anchor the cells named in PLACE_ANCHORS (instance=port pairs) just inside their port, fixed while the
# global placer runs and free again for legalisation. Left free, the partition's pipe reset synchronizer
# followed its fabric-side status reader to the inner edge (run R5), 75 um from the bus_valid output that its
# second flop gates, and missed that output's budget by 23.4 ps.
set block [ord::get_db_block]
set anchored {}
if {[info exists ::env(PLACE_ANCHORS)]} {
  set core [$block getCoreArea]
  set inset [expr {3 * [$block getDbUnitsPerMicron]}]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set index 0
  foreach pair $::env(PLACE_ANCHORS) {
    lassign [split $pair =] instance_name port_name
    set instance [$block findInst $instance_name]
    set port [$block findBTerm $port_name]
    if {$instance eq "NULL" || $port eq "NULL"} {
      error "place_global: anchor $pair names no instance or no port"
    }
    set pin_box [$port getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max([$pin_box yMin] + (2 * $index - 1) * 2 * $row_height, [$core yMin] + $inset),
                     [$core yMax] - $inset)}]
    $instance setLocation $x $y
    $instance setPlacementStatus FIRM
    lappend anchored $instance
    puts [format "place_global: %s anchored at %.2f %.2f um beside %s" $instance_name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $port_name]
    incr index
  }
}

# Place timing-driven, with a site of padding beside each cell for pin access
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach instance $anchored {
  $instance setPlacementStatus PLACED
}
write_db $build_dir/stage/4_1_global.odb

# Fence spreading
source flow/kit.tcl
read_corner_libraries SS
read_db $build_dir/stage/4_1_global.odb
read_sdc $::env(FLOW_SDC)
set_kit_rc
set block [ord::get_db_block]

# Place each fence named in PLACE_SPREAD (group=density pairs) again at a lower density of its own. The
# global placer packs every fence to one target density, and the crossbar's multiplexers and line registers
# at 60% left M2 and M3 too crowded for the detailed router (T20d, up to 2,600 violations in a 10 um square).
foreach pair $::env(PLACE_SPREAD) {
  lassign [split $pair =] spread_group spread_density
  if {[$block findGroup $spread_group] eq "NULL"} {
    error "place_spread: no fence named $spread_group"
  }

  # Hold every other cell
  set held {}
  foreach instance [$block getInsts] {
    set group [$instance getGroup]
    if {[$instance getPlacementStatus] eq "PLACED" && ($group eq "NULL" || [$group getName] ne $spread_group)} {
      $instance setPlacementStatus FIRM
      lappend held $instance
    }
  }

  # Lift the other fences, since the placer stops on a fence that has no movable cell
  set fences {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {[$group getName] eq $spread_group} {
      continue
    }
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend fences [list [$region getName] [$region getRegionType] $boxes [$group getName] [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  puts "place_spread: $spread_group at density $spread_density, [llength $held] cells held"
  global_placement -skip_initial_place -density $spread_density -pad_left 1 -pad_right 1

  # Put the fences back and free the held cells
  foreach fence $fences {
    lassign $fence name type boxes group_name members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $group_name]
    foreach instance $members {
      $group addInst $instance
    }
  }
  foreach instance $held {
    $instance setPlacementStatus PLACED
  }
}
write_db $build_dir/stage/4_1_spread.odb

# Top floorplan
source flow/kit.tcl
read_corner_libraries SS
read_db $build_dir/stage/2_2_scan.odb

# Drop the synthesis buffers so that repair sizes the nets in place
remove_buffers

# Measure the partitions, the SRAMs and the top's own cells
set block [ord::get_db_block]
set partition_master [[ord::get_db] findMaster mmf_pipe]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[$master getName] ne "mmf_pipe"} {
      set macro_area [expr {$macro_area + $area}]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Stack four partitions a column with 10 um channels, and leave 11.5 um at the north and south edges
set channel 10.0
set edge_north_south 11.5
set edge_side 5.0
set die_height [expr {4 * $partition_height + 3 * $channel + 2 * $edge_north_south}]

# Size the spine for its SRAMs and for its cells at 58%, and for two SRAM pairs side by side
set spine_for_area [expr {($cell_area / 0.58 + 1.15 * $macro_area) / $die_height}]
set spine_for_srams [expr {2 * (2 * 16.72 + 24.0) + 2.0}]
set spine_width [expr {max(114.0, $spine_for_area, $spine_for_srams)}]
set die_width [expr {2 * ($edge_side + $partition_width + $channel) + $spine_width}]
set die_width [expr {0.054 * ceil($die_width / 0.054)}]
set die_height [expr {0.270 * ceil($die_height / 0.270)}]
puts [format "floorplan: top cells %.0f um2, SRAMs %.0f um2, partition %.2f x %.2f um" $cell_area $macro_area $partition_width $partition_height]
puts [format "floorplan: spine %.1f um (area %.1f, SRAM pairs %.1f), die %.3f x %.3f um" \
  $spine_width $spine_for_area $spine_for_srams $die_width $die_height]

# Build rows over the whole die; the macros cut them later
set margin 0.540
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
write_db $build_dir/stage/2_3_outline.odb

# Partition floorplan
source flow/kit.tcl
read_corner_libraries SS
read_db $build_dir/stage/2_2_scan.odb

# Drop the synthesis buffers so that repair sizes the nets in place
remove_buffers

# Size the core so that the final cells fill 57% of it, one point under the 58% limit. The clock trees,
# hold and slew repair grew the scan netlist's 4,045 um2 of cells by 15.4% on R9 (4,666 um2 at the end).
set cell_area 0.0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set growth 1.154
set utilization 0.57
set core_area [expr {$growth * $cell_area / $utilization}]

# Keep the plan's aspect of 89 wide by 95.5 tall
set site_width 0.054
set row_height 0.270
set core_width [expr {$site_width * ceil(sqrt($core_area * 89.0 / 95.5) / $site_width)}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]

# Leave a margin of two rows for the edge pins and the grid's ends
set margin 0.540
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
write_db $build_dir/stage/2_3_outline.odb

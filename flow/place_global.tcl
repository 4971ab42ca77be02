# Global placement
source flow/kit.tcl
read_corner_libraries SS
read_db $build_dir/3_pdn.odb
read_sdc $::env(FLOW_SDC)
set_kit_rc
set_kit_dont_use

# Place timing-driven, with a site of padding beside each cell for pin access
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
write_db $build_dir/stage/4_1_global.odb

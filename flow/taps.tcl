# Tap cells
source flow/kit.tcl
read_db $::env(STAGE_ODB)

# Cut rows 2 um around the macros and tap every row at 25 um
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2
write_db $build_dir/2_floorplan.odb

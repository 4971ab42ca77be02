# Netlist import
source flow/kit.tcl
read_kit_lefs
read_corner_libraries SS

# Link the synthesised netlist
read_verilog $build_dir/1_synth.v
link_design $level
write_db $build_dir/stage/2_1_netlist.odb

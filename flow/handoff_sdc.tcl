# Hand-off constraints of one mode and corner
source flow/kit.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
read_corner_libraries $corner
read_db $::env(FINAL_ODB)
read_spef $::env(SPEF)

# Read the mode as sign-off does, one corner a session and with the tree built, so that each port budget takes
# its reference register from the final layout at this corner. The written file names that register and needs
# no helper procedures.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT_DIR)/sdc/${mode}_$corner.sdc
puts "handoff: $level $mode $corner constraints written"

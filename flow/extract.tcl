# Parasitics of a routed stage
source flow/kit.tcl
set_thread_count 6
read_corner_libraries SS
read_db $::env(STAGE_ODB)

# Extract in a session of its own, because extraction drops the router's patches from the wires in memory,
# and a detailed route in the same session then finds violations everywhere
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)

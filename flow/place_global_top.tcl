# Top global placement

# Give the timing-driven rounds the resizer's full buffer list, as soon as the database is read, because the
# setting needs a chip. With the pruned list the resizer's rebuffering stops with RSZ-2008 (wire step options
# empty) on a long-wire buffer beside the adapters' port inputs (runs T30 and T32).
trace add execution read_db leave {apply {args {set_opt_config -disable_buffer_pruning true}}}
source flow/place_global.tcl

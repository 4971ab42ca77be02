# mmf_pipe flow constraints with two faults
source constraints/mmf_pipe/flow.sdc

# Bound a pin that does not exist
set_max_delay 500 -to [get_pins u_missing/D]

# Cut the fast pipe clock at the glitch-free mux, which leaves the pipe side unclocked
set_disable_timing -from A -to Y [get_cells u_clock/u_fast_gate]

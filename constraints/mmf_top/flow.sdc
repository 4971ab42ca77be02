# mmf_top flow constraints

# Time the full-rate mode, the tightest of the three
source constraints/mmf_top/full_rate.sdc

# Free the scan enable, so that the shift paths between flops are timed and get hold repair
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$fabric -max 550 [get_ports scan_en]
set_input_delay {*}$fabric -min 0 [get_ports scan_en]
# Skip setup from the scan enable, which changes only with the clocks stopped and is timed in scan shift
set_false_path -setup -from [get_ports scan_en]

# Leave the pipe bus window against the forwarded clocks out of the flow. With the slow and the fast corner
# loaded together, the forwarded clock takes the slow corner's latency through the partition against the fast
# corner's data (hold -136.6 ps on pipe6_bus_data[97] after the tree, +2.8 ps with the fast corner alone), and
# hold repair put 3,411 buffers on the bus outputs. The window is timed one corner at a time at sign-off and in
# the flat run.
set_false_path -to [get_clocks pipe*_clk_out]
set_false_path -from [get_clocks pipe*_clk_out]

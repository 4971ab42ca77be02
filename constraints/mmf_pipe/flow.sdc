# mmf_pipe flow constraints

# Time the full-rate mode, the tightest of the three
source constraints/mmf_pipe/full_rate.sdc

# Free the scan enable, so that the shift paths between flops are timed and get hold repair
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$fabric -max 550 [get_ports scan_en]
set_input_delay {*}$fabric -min 0 [get_ports scan_en]
# Skip setup from the scan enable, which changes only with the clocks stopped and is timed in scan shift
set_false_path -setup -from [get_ports scan_en]

# Time the chain heads on the pipe tree for hold. In scan shift the tester clock reaches them through the test
# mux and the pipe tree, later than the mean arrival of all scan registers, while full rate would leave these
# paths as crossings without a hold check. 60 ps early covers the pipe tree's lead over that mean.
set pipe [at_mean_arrival pipe_clk_fast]
set_input_delay {*}$pipe -min -60 -add_delay [get_ports scan_in*]

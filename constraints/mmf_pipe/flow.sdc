# mmf_pipe flow constraints

# Time the full-rate mode, the tightest of the three
source constraints/mmf_pipe/full_rate.sdc

# Free the scan enable, so that the shift paths between flops are timed and get hold repair
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$fabric -max 550 [get_ports scan_en]
set_input_delay {*}$fabric -min 0 [get_ports scan_en]
# Skip setup from the scan enable, which changes only with the clocks stopped and is timed in scan shift
set_false_path -setup -from [get_ports scan_en]

# mmf_pipe reduced rate

# Fabric clock
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Pipe clocks
create_clock -name pipe_clk_fast -period 1000 [get_ports pipe_clk_fast]
create_clock -name pipe_clk_slow -period 1333.3 [get_ports pipe_clk_slow]
set_clock_uncertainty -setup 30 [get_clocks pipe_clk_fast]
set_clock_uncertainty -setup 40 [get_clocks pipe_clk_slow]
set_clock_uncertainty -hold 8 [get_clocks {pipe_clk_fast pipe_clk_slow}]

# Pass the slow clock through the glitch-free mux. The enables hold for the whole mode, because the select
# changes only with the pipe drained.
set_case_analysis 1 [get_pins u_clock/u_slow_gate/B]
# Block the fast clock at the glitch-free mux for the same reason
set_case_analysis 0 [get_pins u_clock/u_fast_gate/B]

# Hold the test mux in functional operation
set_case_analysis 0 [get_ports scan_mode]
# Hold the scan enable in functional operation
set_case_analysis 0 [get_ports scan_en]

# Cut the fast clock's arc through its gate, because the clock network search ignores case analysis and
# would count two clocks at every pipe register
set_disable_timing -from A -to Y [get_cells u_clock/u_fast_gate]
# Cut the fabric clock's arc through the test mux for the same reason
set_disable_timing -from B1 -to Y [get_cells u_clock/u_test_mux]

# Forward the selected pipe clock with its bus
create_generated_clock -name pipe_clk_out -source [get_ports pipe_clk_slow] -master_clock pipe_clk_slow \
  -divide_by 1 [get_ports pipe_clk_out]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Inner edge on the fabric clock: the top's line and control registers get 550 ps in and 650 ps out
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fab_clk]
set fabric_inputs [get_ports {line0_valid line0_first line0_last line0_header line0_bytes* line0_meta* line0_data*
                              line1_valid line1_first line1_last line1_header line1_bytes* line1_meta* line1_data*
                              ctl_enable ctl_rate_sel ctl_rate_load cnt_req cnt_sel*}]
set fabric_outputs [get_ports {line0_credit* line1_credit* ctl_rate_now ctl_drained ctl_pipe_reset cnt_ack cnt_value*}]
set_input_delay {*}$fabric -max 550 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 650 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Outer edge on the pipe clock, timed from the clock pin, where the top's budget starts. The top's 600 ps,
# its 30 ps clock buffer and 40 ps port buffer leave 623 ps from this clock pin to the bus pins.
set bus_outputs [get_ports {bus_data* bus_valid bus_start bus_end bus_empty* bus_error}]
set_output_delay -clock pipe_clk_slow -max 670 $bus_outputs
set_output_delay -clock pipe_clk_slow -min 0 $bus_outputs
# Count bus_ready from the clock pin, not from the registers: the top's 600 ps budget starts at this pin, so
# the early edge may change the input right at it. 630 ps is the top's 600 ps and 30 ps of its port buffer.
set_input_delay -clock pipe_clk_slow -max 630 [get_ports bus_ready]
set_input_delay -clock pipe_clk_slow -min 0 [get_ports bus_ready]

# Bound the resets, which assert asynchronously and release through each domain's reset synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports {fab_rst_n pipe_rst_n}]
# Drop hold on the resets, whose release the synchronizers retime
set_false_path -hold -from [get_ports {fab_rst_n pipe_rst_n}]

# Chain ends on the fabric clock get half the cycle, because the tester drives and samples them only in scan
# shift. A chain on the pipe tree crosses and takes the crossing bound below.
set_input_delay {*}$fabric -max 500 [get_ports scan_in*]
set_input_delay {*}$fabric -min 0 [get_ports scan_in*]
set_output_delay {*}$fabric -max 500 [get_ports scan_out*]
set_output_delay {*}$fabric -min 0 [get_ports scan_out*]
# Bound the chain heads on the pipe tree at two fabric periods from scan_in. The tester holds scan_in still
# outside scan shift, and the port's delay already counts the fabric tree's insertion, so the crossing bound
# below left these heads no room for the shift hold repair's buffers (run R17, -9.3 ps at sign-off).
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {pipe_clk_fast pipe_clk_slow}]

# Crossings between the fabric and pipe clocks end in a synchronizer, or in data held while a synchronized
# pointer or handshake qualifies it. Each keeps a bound of one fast pipe period and has no hold check.

# Bound fabric to pipe crossings
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks {pipe_clk_fast pipe_clk_slow}]
# Bound pipe to fabric crossings
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {pipe_clk_fast pipe_clk_slow}] -to [get_clocks fab_clk]
# Bound the glitch-free mux's enable crossings from fast to slow
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pipe_clk_fast] -to [get_clocks pipe_clk_slow]
# Bound the glitch-free mux's enable crossings from slow to fast
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pipe_clk_slow] -to [get_clocks pipe_clk_fast]
# Drop hold on fabric to pipe crossings
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks {pipe_clk_fast pipe_clk_slow}]
# Drop hold on pipe to fabric crossings
set_false_path -hold -from [get_clocks {pipe_clk_fast pipe_clk_slow}] -to [get_clocks fab_clk]
# Drop hold on the enable crossings from fast to slow
set_false_path -hold -from [get_clocks pipe_clk_fast] -to [get_clocks pipe_clk_slow]
# Drop hold on the enable crossings from slow to fast
set_false_path -hold -from [get_clocks pipe_clk_slow] -to [get_clocks pipe_clk_fast]

# Hold the write pointers' Gray bus to a 500 ps arrival spread at the pipe side's synchronizers
set_max_delay 500 -ignore_clock_latency -from [get_clocks fab_clk] \
  -to [get_pins -hierarchical {*u_write_sync.stage[0]*/D}]
# Hold the read pointers' Gray bus to a 500 ps arrival spread at the fabric side's synchronizers
set_max_delay 500 -ignore_clock_latency -from [get_clocks {pipe_clk_fast pipe_clk_slow}] \
  -to [get_pins -hierarchical {*u_read_sync.stage[0]*/D}]

# mmf_pipe scan shift

# Tester clock, which arrives on the fabric clock port
create_clock -name scan_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Pipe clocks, which still run the glitch-free mux's enable flops
create_clock -name pipe_clk_fast -period 1000 [get_ports pipe_clk_fast]
create_clock -name pipe_clk_slow -period 1333.3 [get_ports pipe_clk_slow]
set_clock_uncertainty -setup 30 [get_clocks pipe_clk_fast]
set_clock_uncertainty -setup 40 [get_clocks pipe_clk_slow]
set_clock_uncertainty -hold 8 [get_clocks {pipe_clk_fast pipe_clk_slow}]

# Put the tester clock on the pipe tree through the test mux
set_case_analysis 1 [get_ports scan_mode]
# Hold the chains in shift at each scan flop's SE pin, not at the scan_en port. A test enable held at 1 makes
# OpenSTA drop the clock gate's only rising CLK to GCLK arc, which would leave every register behind a gate
# untimed, so the gates' test enables stay free.
set shift_enables {}
set gate_cells {}
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gate_cells $cell
  } else {
    lappend shift_enables $pin
  }
}
if {[llength $shift_enables]} {
  set_case_analysis 1 $shift_enables
}
# Cut the gates' test enable checks, because scan_en does not change in the mode and the gates pass the clock
set_disable_timing -from CLK -to SE $gate_cells

# Cut the glitch-free mux's arc into the test mux, because the clock network search ignores case analysis
# and would count three clocks at every pipe register
set_disable_timing -from A1 -to Y [get_cells u_clock/u_test_mux]

# Forward the tester clock, which the pipe tree carries in shift
create_generated_clock -name pipe_clk_out -source [get_ports fab_clk] -master_clock scan_clk \
  -divide_by 1 [get_ports pipe_clk_out]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port on the tester clock, with 4 ns on each side of the shift cycle
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set scan_inputs [get_ports {line0_valid line0_first line0_last line0_header line0_bytes* line0_meta* line0_data*
                            line1_valid line1_first line1_last line1_header line1_bytes* line1_meta* line1_data*
                            ctl_enable ctl_rate_sel ctl_rate_load cnt_req cnt_sel* scan_en scan_in* bus_ready}]
set scan_outputs [get_ports {line0_credit* line1_credit* ctl_rate_now ctl_drained ctl_pipe_reset cnt_ack cnt_value*
                             scan_out* bus_data* bus_valid bus_start bus_end bus_empty* bus_error}]
set_input_delay {*}$scan -max 4000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 4000 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs

# Bound the resets, which the synchronizers pass straight to the synchronous resets in test mode and which
# the tester changes only with the clock stopped
set_max_delay 5000 -ignore_clock_latency -from [get_ports {fab_rst_n pipe_rst_n}]
# Drop hold on the resets for the same reason
set_false_path -hold -from [get_ports {fab_rst_n pipe_rst_n}]

# The rate select flop on the tester clock feeds the glitch-free mux's enable flops, which cross back
# through the rate synchronizer. Each crossing keeps a bound of one fast pipe period and has no hold check.

# Bound tester to pipe crossings
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {pipe_clk_fast pipe_clk_slow}]
# Bound pipe to tester crossings
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {pipe_clk_fast pipe_clk_slow}] -to [get_clocks scan_clk]
# Bound the enable crossings from fast to slow
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pipe_clk_fast] -to [get_clocks pipe_clk_slow]
# Bound the enable crossings from slow to fast
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pipe_clk_slow] -to [get_clocks pipe_clk_fast]
# Drop hold on tester to pipe crossings
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {pipe_clk_fast pipe_clk_slow}]
# Drop hold on pipe to tester crossings
set_false_path -hold -from [get_clocks {pipe_clk_fast pipe_clk_slow}] -to [get_clocks scan_clk]
# Drop hold on the enable crossings from fast to slow
set_false_path -hold -from [get_clocks pipe_clk_fast] -to [get_clocks pipe_clk_slow]
# Drop hold on the enable crossings from slow to fast
set_false_path -hold -from [get_clocks pipe_clk_slow] -to [get_clocks pipe_clk_fast]

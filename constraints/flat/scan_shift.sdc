# mmf_top flat additions, scan shift

# Test mux inside each partition
foreach pipe {0 1 2 3 4 5 6 7} {
  # Cut the glitch-free mux's arc into u_pipe$pipe's test mux, as the partition's scan-shift mode does, because
  # the clock network search ignores case analysis and would count three clocks at every pipe register
  set_disable_timing -from A1 -to Y [get_cells u_pipe$pipe/u_clock/u_test_mux]
}

# Crossings that the partition's SDC bounds and the top's does not. The rate select flop on the tester clock
# feeds the glitch-free muxes' enable flops, which cross back through the rate synchronizer, and each crossing
# keeps one fast pipe period with no hold check.

# Bound the select flop's crossing from the tester clock into the slow enable chains
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks pipe*_clk_slow]
# Bound the slow enable's crossing back into the rate synchronizer on the tester clock
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pipe*_clk_slow] -to [get_clocks scan_clk]
# Bound the enable crossings from the fast to the slow chain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pipe*_clk_fast] -to [get_clocks pipe*_clk_slow]
# Bound the enable crossings from the slow to the fast chain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pipe*_clk_slow] -to [get_clocks pipe*_clk_fast]
# Drop hold on the select flop's crossing into the slow enable chains
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks pipe*_clk_slow]
# Drop hold on the slow enable's crossing into the rate synchronizer
set_false_path -hold -from [get_clocks pipe*_clk_slow] -to [get_clocks scan_clk]
# Drop hold on the enable crossings from fast to slow
set_false_path -hold -from [get_clocks pipe*_clk_fast] -to [get_clocks pipe*_clk_slow]
# Drop hold on the enable crossings from slow to fast
set_false_path -hold -from [get_clocks pipe*_clk_slow] -to [get_clocks pipe*_clk_fast]

# Keep the partition's 1000 ps on the fast chain's crossings too, which the top's 10 ns chain-end bound between
# the tester clock and the fast pipe clocks would otherwise cover

# Bound the select flop's crossing into the fast enable chains
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] \
  -to [get_pins {u_pipe*/u_clock/u_fast_enable_first*/D}]
# Bound the fast enable's crossing into the rate synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pipe*_clk_fast] \
  -to [get_pins {u_pipe*/u_clock/u_enable_sync.stage[0]*/D}]

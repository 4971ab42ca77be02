# mmf_top flat additions, full rate

# Glitch-free mux inside each partition
foreach pipe {0 1 2 3 4 5 6 7} {
  # Pass the fast clock through u_pipe$pipe's glitch-free mux, as the partition's full-rate mode does, because
  # the enables hold for the whole mode
  set_case_analysis 1 [get_pins u_pipe$pipe/u_clock/u_fast_gate/B]
  # Block the slow clock at the same mux for the same reason
  set_case_analysis 0 [get_pins u_pipe$pipe/u_clock/u_slow_gate/B]
  # Cut the slow clock's arc through its gate, which replaces the top's cut on the partition view and keeps the
  # clock network search, which ignores case analysis, from counting two clocks at every pipe register
  set_disable_timing -from A -to Y [get_cells u_pipe$pipe/u_clock/u_slow_gate]
  # Cut the fabric clock's arc through the partition's test mux for the same reason
  set_disable_timing -from B1 -to Y [get_cells u_pipe$pipe/u_clock/u_test_mux]
}

# Crossings that the partition's SDC bounds and the top's does not. The slow clocks reach only the glitch-free
# muxes' enable flops at full rate, and each crossing keeps one fast pipe period with no hold check.

# Bound the select flop's crossing from the fabric clock into the slow enable chains
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pipe*_clk_slow]
# Bound the slow enable's crossing back into the fabric clock's rate synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pipe*_clk_slow] -to [get_clocks fab_clk]
# Bound the enable crossings from the fast to the slow chain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pipe*_clk_fast] -to [get_clocks pipe*_clk_slow]
# Bound the enable crossings from the slow to the fast chain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pipe*_clk_slow] -to [get_clocks pipe*_clk_fast]
# Drop hold on the select flop's crossing into the slow enable chains
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pipe*_clk_slow]
# Drop hold on the slow enable's crossing into the rate synchronizer
set_false_path -hold -from [get_clocks pipe*_clk_slow] -to [get_clocks fab_clk]
# Drop hold on the enable crossings from fast to slow
set_false_path -hold -from [get_clocks pipe*_clk_fast] -to [get_clocks pipe*_clk_slow]
# Drop hold on the enable crossings from slow to fast
set_false_path -hold -from [get_clocks pipe*_clk_slow] -to [get_clocks pipe*_clk_fast]

# Gray pointer buses, which the partition's SDC holds to a 500 ps arrival spread and the top's crossing bound
# would relax to 1000 ps

# Bound the write pointers at the pipe side's synchronizers
set_max_delay 500 -ignore_clock_latency -from [get_clocks fab_clk] \
  -to [get_pins {u_pipe*/*u_write_sync.stage[0]*/D}]
# Bound the read pointers at the fabric side's synchronizers
set_max_delay 500 -ignore_clock_latency -from [get_clocks pipe*_clk_fast] \
  -to [get_pins {u_pipe*/*u_read_sync.stage[0]*/D}]

# Scan chain heads on the pipe trees

# Drop setup from the scan inputs to the chain heads on the partitions' pipe trees. scan_en is held at 0 in this
# mode, so no head's SI is selected and the path carries no data, but the kit's scan flop keeps an SI setup check
# without a condition, which the timer applies whenever neither of its scan-enable conditions holds. The top's
# crossing bound then charges that check with the fabric tree's insertion, from which the scan inputs' delay
# counts. scan_shift times these heads against scan_clk, and the crossing has no hold check here.
set_false_path -setup -from [get_ports scan_in*] -through [get_pins u_pipe*/scan_in*] -to [get_clocks pipe*_clk_fast]

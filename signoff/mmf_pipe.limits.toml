# Norrislake-MMF pipe partition (mmf_pipe): limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                  # twice the partition estimate of 26,000 cells

[limits]
ir_drop_pct = 0.5              # the partition's share of the 3% static drop per rail; the top keeps 2.5%

[routing]
top_layer = "M5"               # partitions route M1 to M5

# scan shift: on the partition the tester clock arrives on the fab_clk port
[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "fab_clk"
modes = ["full_rate", "reduced_rate"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pipe_clk_fast"
modes = ["full_rate", "reduced_rate", "scan_shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pipe_clk_slow"
modes = ["full_rate", "reduced_rate", "scan_shift"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.040]

# outline: 58% utilization of the placed, clocked and repaired cells, about 89 x 95.5 um
[[goal]]
figure = "die_area_um2"
max = 8500

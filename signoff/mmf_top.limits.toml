# Norrislake-MMF top level (mmf_top): limits from the specification
kind = "block"
kit = "asap7"
cells = 144000                 # twice the top's own estimate of 72,000 cells, corrected from its first synthesis

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop per rail; the partition keeps 0.5%

[routing]
top_layer = "M7"               # the top routes up to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x256 = 2.0

# scan shift first, so that no functional entry binds the tester clock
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
name = "pipe*_clk_fast"
modes = ["full_rate", "reduced_rate", "scan_shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pipe*_clk_slow"
modes = ["full_rate", "reduced_rate", "scan_shift"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.040]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# source AXI4-Stream ports
[[timing.port]]
name = "src*"
modes = ["full_rate", "reduced_rate"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# traffic manager pass-through bus
[[timing.port]]
name = "tm_*"
modes = ["full_rate", "reduced_rate"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["full_rate", "reduced_rate"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# pipe buses at 1.0 GHz
[[timing.port]]
name = "pipe*_bus_*"
modes = ["full_rate"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# pipe buses at 750 MHz
[[timing.port]]
name = "pipe*_bus_*"
modes = ["reduced_rate"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# sustained workload: share of pipe cycles with a valid word on a loaded pipe bus
[[goal]]
figure = "bench_pipe_word_pct"
min = 95

# outline: partitions at 58% utilization, channels of at most 12 um, about 335 x 435 um
[[goal]]
figure = "die_area_um2"
max = 146000

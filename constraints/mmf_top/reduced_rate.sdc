# mmf_top reduced rate

# Fabric clock
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Pipe clocks, a pair for each partition
foreach pipe {0 1 2 3 4 5 6 7} {
  create_clock -name pipe${pipe}_clk_fast -period 1000 [get_ports pipe${pipe}_clk_fast]
  create_clock -name pipe${pipe}_clk_slow -period 1333.3 [get_ports pipe${pipe}_clk_slow]
}
set_clock_uncertainty -setup 30 [get_clocks pipe*_clk_fast]
set_clock_uncertainty -setup 40 [get_clocks pipe*_clk_slow]
set_clock_uncertainty -hold 8 [get_clocks {pipe*_clk_fast pipe*_clk_slow}]

# Hold the root test mux in functional operation
set_case_analysis 0 [get_ports scan_mode]
# Hold the scan enable in functional operation
set_case_analysis 0 [get_ports scan_en]

# Each partition's view carries both rates. At reduced rate the fast clock reaches only the glitch-free mux's
# enable flops inside it, so its arcs to the partition's ports are cut.
foreach pipe {0 1 2 3 4 5 6 7} {
  # Cut the fast clock's arcs through partition view u_pipe$pipe
  set_disable_timing -from pipe_clk_fast [get_cells u_pipe$pipe]
}

# Forward each partition's selected clock with its bus
foreach pipe {0 1 2 3 4 5 6 7} {
  create_generated_clock -name pipe${pipe}_clk_out -source [get_ports pipe${pipe}_clk_slow] \
    -master_clock pipe${pipe}_clk_slow -divide_by 1 [get_ports pipe${pipe}_clk_out]
}
set_clock_uncertainty -setup 40 [get_clocks pipe*_clk_out]
set_clock_uncertainty -hold 8 [get_clocks pipe*_clk_out]
# Take each forwarded clock's rising edge from its pipe clock's rising edge alone. The partition's timing view
# also has an arc from the falling edge to pipe_clk_out, and the late latency would come from that arc, about
# half a period too long.
set_sense -type clock -positive -clocks [get_clocks pipe*_clk_slow] [get_pins u_pipe*/pipe_clk_out]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Add 10% on the SRAMs, whose views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Source ports, 450 ps both ways
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fab_clk]
set source_inputs [get_ports {src*_tdata* src*_tkeep* src*_tlast src*_tuser* src*_tvalid}]
set_input_delay {*}$fabric -max 450 $source_inputs
set_input_delay {*}$fabric -min 0 $source_inputs
set_output_delay {*}$fabric -max 450 [get_ports src*_tready]
set_output_delay {*}$fabric -min 0 [get_ports src*_tready]

# Pass-through bus, 450 ps both ways
set_input_delay {*}$fabric -max 450 [get_ports tm_in_*]
set_input_delay {*}$fabric -min 0 [get_ports tm_in_*]
set_output_delay {*}$fabric -max 450 [get_ports tm_out_*]
set_output_delay {*}$fabric -min 0 [get_ports tm_out_*]

# AHB-Lite, 550 ps both ways
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 550 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 550 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan chain starts get 100 ps outside the block in the functional modes, because the tester drives them only
# in scan shift
set_input_delay {*}$fabric -max 100 [get_ports scan_in*]
set_input_delay {*}$fabric -min 0 [get_ports scan_in*]
# Bound the chain heads on the partitions' pipe trees at two fabric periods from scan_in. The tester holds
# scan_in still outside scan shift, where scan_shift.sdc times it against scan_clk, and the port's delay already
# counts the fabric tree's insertion of about 630 ps, which the crossing bound below would also count (run T32).
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks pipe*_clk_slow]
set_output_delay {*}$fabric -max 100 [get_ports scan_out*]
set_output_delay {*}$fabric -min 0 [get_ports scan_out*]
# Drop setup to the chain ends in the functional modes. The tester samples scan_out only in scan shift, where
# scan_shift.sdc times it against scan_clk, and in these modes no receiver samples it. Hold stays timed.
set_false_path -setup -to [get_ports scan_out*]

# Pipe buses at 750 MHz, 600 ps both ways from each pipe clock pin, since the top has no register on it
foreach pipe {0 1 2 3 4 5 6 7} {
  set pipe_clock [at_mean_arrival pipe${pipe}_clk_slow]
  set bus_outputs [get_ports "pipe${pipe}_bus_data* pipe${pipe}_bus_valid pipe${pipe}_bus_start pipe${pipe}_bus_end
                              pipe${pipe}_bus_empty* pipe${pipe}_bus_error"]
  set_output_delay {*}$pipe_clock -max 600 $bus_outputs
  set_output_delay {*}$pipe_clock -min 0 $bus_outputs
  set_input_delay {*}$pipe_clock -max 600 [get_ports pipe${pipe}_bus_ready]
  set_input_delay {*}$pipe_clock -min 0 [get_ports pipe${pipe}_bus_ready]
}

# The receiver samples the bus and drives bus_ready on pipeN_clk_out, so the bus window is added from that pin.
# The outputs keep the same budgets, which hold the window's hold side at the receiver. The partition samples
# bus_ready on its own pipe clock, which leads pipeN_clk_out by the forwarded clock's insertion (about 280 ps at
# SS), so bus_ready must settle 500 ps after pipeN_clk_out to meet its 600 ps budget from the pipe clock pin.
foreach pipe {0 1 2 3 4 5 6 7} {
  set bus_outputs [get_ports "pipe${pipe}_bus_data* pipe${pipe}_bus_valid pipe${pipe}_bus_start pipe${pipe}_bus_end
                              pipe${pipe}_bus_empty* pipe${pipe}_bus_error"]
  set_output_delay -clock pipe${pipe}_clk_out -max 600 -add_delay $bus_outputs
  set_output_delay -clock pipe${pipe}_clk_out -min 0 -add_delay $bus_outputs
  set_input_delay -clock pipe${pipe}_clk_out -max 500 -add_delay [get_ports pipe${pipe}_bus_ready]
  set_input_delay -clock pipe${pipe}_clk_out -min 0 -add_delay [get_ports pipe${pipe}_bus_ready]
}

# Bound the resets, which assert asynchronously and release through each domain's reset synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports {fab_rst_n pipe*_rst_n}]
# Drop hold on the resets, whose release the synchronizers retime
set_false_path -hold -from [get_ports {fab_rst_n pipe*_rst_n}]

# Bound the chain ends that cross from the fabric clock into a partition's pipe tree
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pipe*_clk_slow]
# Bound the chain ends that cross from a partition's pipe tree to the fabric clock
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pipe*_clk_slow] -to [get_clocks fab_clk]
# Drop hold on the chain ends into the pipe trees, which have no common edge with the fabric clock
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pipe*_clk_slow]
# Drop hold on the chain ends out of the pipe trees for the same reason
set_false_path -hold -from [get_clocks pipe*_clk_slow] -to [get_clocks fab_clk]

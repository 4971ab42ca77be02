# mmf_top scan shift

# Tester clock, which the root test mux puts on the fabric tree and every partition's fab_clk pin
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Pipe clocks, which still run the partitions' glitch-free mux flops
foreach pipe {0 1 2 3 4 5 6 7} {
  create_clock -name pipe${pipe}_clk_fast -period 1000 [get_ports pipe${pipe}_clk_fast]
  create_clock -name pipe${pipe}_clk_slow -period 1333.3 [get_ports pipe${pipe}_clk_slow]
}
set_clock_uncertainty -setup 30 [get_clocks pipe*_clk_fast]
set_clock_uncertainty -setup 40 [get_clocks pipe*_clk_slow]
set_clock_uncertainty -hold 8 [get_clocks {pipe*_clk_fast pipe*_clk_slow}]

# Put the tester clock on the fabric tree through the root test mux
set_case_analysis 1 [get_ports scan_mode]
# Hold the chains in shift at each scan flop's SE pin and each partition's scan_en pin, not at the scan_en port.
# A test enable held at 1 makes OpenSTA drop the clock gate's only rising CLK to GCLK arc, which would leave
# every register behind a gate untimed, so the gates' test enables stay free.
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
# Hold the partitions' scan_en pins only where the partitions are timing views, not netlists
foreach pin [get_pins u_pipe*/scan_en] {
  if {![get_property [get_cells -of_objects $pin] is_hierarchical]} {
    lappend shift_enables $pin
  }
}
set_case_analysis 1 $shift_enables
# Cut the gates' test enable checks, because scan_en does not change in the mode and the gates pass the clock
set_disable_timing -from CLK -to SE $gate_cells

# The partitions' views are functional. Their pipe-tree chains are timed inside the partition in scan shift,
# so only the fast clock's arcs are kept here and the slow clock's are cut.
foreach pipe {0 1 2 3 4 5 6 7} {
  # Cut the slow clock's arcs through partition view u_pipe$pipe
  set_disable_timing -from pipe_clk_slow [get_cells u_pipe$pipe]
}

# Forward each partition's clock with its bus
foreach pipe {0 1 2 3 4 5 6 7} {
  create_generated_clock -name pipe${pipe}_clk_out -source [get_ports pipe${pipe}_clk_fast] \
    -master_clock pipe${pipe}_clk_fast -divide_by 1 [get_ports pipe${pipe}_clk_out]
}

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

# Fabric ports and chain ends on the tester clock, with 4 ns on each side of the shift cycle
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set scan_inputs [get_ports {src*_tdata* src*_tkeep* src*_tlast src*_tuser* src*_tvalid tm_in_* ahb_hsel ahb_haddr*
                            ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_en scan_in*}]
set scan_outputs [get_ports {src*_tready tm_out_* ahb_hreadyout ahb_hresp ahb_hrdata* scan_out*}]
set_input_delay {*}$scan -max 4000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 4000 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs

# Pipe buses on the fast pipe clocks, as at full rate
foreach pipe {0 1 2 3 4 5 6 7} {
  set pipe_clock [at_mean_arrival pipe${pipe}_clk_fast]
  set bus_outputs [get_ports "pipe${pipe}_bus_data* pipe${pipe}_bus_valid pipe${pipe}_bus_start pipe${pipe}_bus_end
                              pipe${pipe}_bus_empty* pipe${pipe}_bus_error"]
  set_output_delay {*}$pipe_clock -max 500 $bus_outputs
  set_output_delay {*}$pipe_clock -min 0 $bus_outputs
  set_input_delay {*}$pipe_clock -max 500 [get_ports pipe${pipe}_bus_ready]
  set_input_delay {*}$pipe_clock -min 0 [get_ports pipe${pipe}_bus_ready]
}

# Bound the resets, which the synchronizers pass straight to the synchronous resets in test mode and which
# the tester changes only with the clock stopped
set_max_delay 5000 -ignore_clock_latency -from [get_ports {fab_rst_n pipe*_rst_n}]
# Drop hold on the resets for the same reason
set_false_path -hold -from [get_ports {fab_rst_n pipe*_rst_n}]

# The partitions' views are functional, so the chain ends on their pipe trees, which run on the tester clock in
# shift, show as crossings to the pipe clocks. Each keeps a bound of one shift period and has no hold check.

# Bound the chain ends into the partitions' pipe trees
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks pipe*_clk_fast]
# Bound the chain ends out of the partitions' pipe trees
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pipe*_clk_fast] -to [get_clocks scan_clk]
# Drop hold on the chain ends into the pipe trees
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks pipe*_clk_fast]
# Drop hold on the chain ends out of the pipe trees
set_false_path -hold -from [get_clocks pipe*_clk_fast] -to [get_clocks scan_clk]

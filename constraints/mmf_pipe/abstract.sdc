# mmf_pipe timing views

# Clocks at their ports, with both pipe clocks through the glitch-free mux so that the views carry both rates
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
create_clock -name pipe_clk_fast -period 1000 [get_ports pipe_clk_fast]
create_clock -name pipe_clk_slow -period 1333.3 [get_ports pipe_clk_slow]

# Hold the test mux in functional operation
set_case_analysis 0 [get_ports scan_mode]

# mmf_top timing views

# Clocks at their ports, with both pipe clocks of each partition so that the views carry both rates
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
foreach pipe {0 1 2 3 4 5 6 7} {
  create_clock -name pipe${pipe}_clk_fast -period 1000 [get_ports pipe${pipe}_clk_fast]
  create_clock -name pipe${pipe}_clk_slow -period 1333.3 [get_ports pipe${pipe}_clk_slow]
}

# Hold the root test mux in functional operation
set_case_analysis 0 [get_ports scan_mode]

name,figure,value
mmf_pipe,bench_lone_latency_max_ps,16749
mmf_pipe,bench_mirror_mix_word_pct,54
mmf_pipe,bench_pipe_word_pct,99
mmf_pipe,bench_src0_accept_long_pct,76
mmf_pipe,bench_src0_accept_pct,95
mmf_pipe,cell_area_um2,4732.36
mmf_pipe,core_area_um2,8209.47
mmf_pipe,die_area_um2,8406.48
mmf_pipe,excepted_endpoints,2384
mmf_pipe,exceptions,49
mmf_pipe,hold_slack_ns,0.005428
mmf_pipe,max_delays_ns,6.5
mmf_pipe,period_ns,1
mmf_pipe,power_mw,13.1282
mmf_pipe,setup_slack_ns,0.010718
mmf_pipe,synth_cells,25883
mmf_pipe,timed_endpoints,41374
mmf_pipe,wire_length_um,158033

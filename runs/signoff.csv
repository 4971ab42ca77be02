name,figure,value
mmf_pipe,bench_lone_latency_max_ps,16749
mmf_pipe,bench_mirror_mix_word_pct,54
mmf_pipe,bench_pipe_word_pct,99
mmf_pipe,bench_src0_accept_long_pct,76
mmf_pipe,bench_src0_accept_pct,95
mmf_pipe,cell_area_um2,4731.17
mmf_pipe,core_area_um2,8214.55
mmf_pipe,die_area_um2,8411.61
mmf_pipe,excepted_endpoints,2366
mmf_pipe,exceptions,52
mmf_pipe,hold_slack_ns,0.003248
mmf_pipe,max_delays_ns,8.5
mmf_pipe,period_ns,1
mmf_pipe,power_mw,13.2859
mmf_pipe,setup_slack_ns,0.014437
mmf_pipe,synth_cells,25969
mmf_pipe,timed_endpoints,41368
mmf_pipe,wire_length_um,159484

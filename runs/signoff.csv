name,figure,value
viana_tsc,bench_latency_cycles,8
viana_tsc,bench_samples_per_cycle,8
viana_tsc,bench_window_end_ns,34739
viana_tsc,bench_window_start_ns,18099
viana_tsc,cell_area_um2,8649
viana_tsc,core_area_um2,23341.7
viana_tsc,die_area_um2,24009.2
viana_tsc,excepted_endpoints,12602
viana_tsc,exceptions,8
viana_tsc,hold_slack_ns,0.008556
viana_tsc,max_delays_ns,15
viana_tsc,period_ns,1
viana_tsc,power_mw,19.9572
viana_tsc,setup_slack_ns,0.025532
viana_tsc,synth_cells,47456
viana_tsc,timed_endpoints,42050
viana_tsc,wire_length_um,346312

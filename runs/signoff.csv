name,figure,value
viana_tsc,bench_adc_stop_end_ns,33615
viana_tsc,bench_adc_stop_start_ns,17231
viana_tsc,bench_latency_cycles,8
viana_tsc,bench_samples_per_cycle,8
viana_tsc,bench_window_end_ns,35019
viana_tsc,bench_window_start_ns,18379
viana_tsc,cell_area_um2,9440.2
viana_tsc,core_area_um2,24508.2
viana_tsc,die_area_um2,25192.1
viana_tsc,excepted_endpoints,12772
viana_tsc,exceptions,8
viana_tsc,hold_slack_ns,0.009627
viana_tsc,max_delays_ns,15
viana_tsc,period_ns,1
viana_tsc,power_mw,35.1538
viana_tsc,setup_slack_ns,0.029635
viana_tsc,synth_cells,50619
viana_tsc,timed_endpoints,44302
viana_tsc,wire_length_um,392836

name,figure,value
viana_tsc,bench_adc_stop_end_ns,33615
viana_tsc,bench_adc_stop_start_ns,17231
viana_tsc,bench_latency_cycles,8
viana_tsc,bench_samples_per_cycle,8
viana_tsc,bench_window_end_ns,35019
viana_tsc,bench_window_start_ns,18379
viana_tsc,cell_area_um2,9633.46
viana_tsc,core_area_um2,24508.2
viana_tsc,die_area_um2,25192.1
viana_tsc,excepted_endpoints,12490
viana_tsc,exceptions,8
viana_tsc,hold_slack_ns,0.010006
viana_tsc,max_delays_ns,15
viana_tsc,period_ns,1
viana_tsc,power_mw,35.8644
viana_tsc,setup_slack_ns,0.116291
viana_tsc,synth_cells,52265
viana_tsc,timed_endpoints,44250
viana_tsc,wire_length_um,398418
viana_tsc_1100,bench_adc_stop_end_ns,30620
viana_tsc_1100,bench_adc_stop_start_ns,15710
viana_tsc_1100,bench_latency_cycles,8
viana_tsc_1100,bench_samples_per_cycle,8
viana_tsc_1100,bench_window_end_ns,33418
viana_tsc_1100,bench_window_start_ns,18276
viana_tsc_1100,cell_area_um2,9633.46
viana_tsc_1100,core_area_um2,24508.2
viana_tsc_1100,die_area_um2,25192.1
viana_tsc_1100,excepted_endpoints,12490
viana_tsc_1100,exceptions,8
viana_tsc_1100,hold_slack_ns,0.010006
viana_tsc_1100,max_delays_ns,14.909
viana_tsc_1100,period_ns,0.909
viana_tsc_1100,power_mw,38.5941
viana_tsc_1100,setup_slack_ns,0.025291
viana_tsc_1100,synth_cells,52265
viana_tsc_1100,timed_endpoints,44250
viana_tsc_1100,wire_length_um,398418
viana_tsc_compact,bench_adc_stop_end_ns,33615
viana_tsc_compact,bench_adc_stop_start_ns,17231
viana_tsc_compact,bench_latency_cycles,8
viana_tsc_compact,bench_samples_per_cycle,8
viana_tsc_compact,bench_window_end_ns,35019
viana_tsc_compact,bench_window_start_ns,18379
viana_tsc_compact,cell_area_um2,9376.7
viana_tsc_compact,core_area_um2,20778.7
viana_tsc_compact,die_area_um2,21408.8
viana_tsc_compact,excepted_endpoints,12490
viana_tsc_compact,exceptions,8
viana_tsc_compact,hold_slack_ns,0.00995
viana_tsc_compact,max_delays_ns,15
viana_tsc_compact,period_ns,1
viana_tsc_compact,power_mw,34.9017
viana_tsc_compact,setup_slack_ns,0.024751
viana_tsc_compact,synth_cells,50391
viana_tsc_compact,timed_endpoints,44250
viana_tsc_compact,wire_length_um,366315

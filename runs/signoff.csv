name,figure,value
tamega_alf,bench_cycles_per_ksample,3000
tamega_alf,bench_latency_cycles,27908
tamega_alf,cell_area_um2,11039.6
tamega_alf,core_area_um2,31415.8
tamega_alf,die_area_um2,32202
tamega_alf,excepted_endpoints,561
tamega_alf,exceptions,15
tamega_alf,hold_slack_ns,0.00811
tamega_alf,max_delays_ns,15.889
tamega_alf,period_ns,0.889
tamega_alf,power_mw,37.554
tamega_alf,setup_slack_ns,0.019554
tamega_alf,synth_cells,62639
tamega_alf,timed_endpoints,59302
tamega_alf,wire_length_um,402044
tamega_alf_1200,bench_cycles_per_ksample,3000
tamega_alf_1200,bench_latency_cycles,27908
tamega_alf_1200,cell_area_um2,11134.7
tamega_alf_1200,core_area_um2,31415.8
tamega_alf_1200,die_area_um2,32202
tamega_alf_1200,excepted_endpoints,561
tamega_alf_1200,exceptions,15
tamega_alf_1200,hold_slack_ns,0.006463
tamega_alf_1200,max_delays_ns,15.833
tamega_alf_1200,period_ns,0.833
tamega_alf_1200,power_mw,38.7778
tamega_alf_1200,setup_slack_ns,0.018967
tamega_alf_1200,synth_cells,63084
tamega_alf_1200,timed_endpoints,59302
tamega_alf_1200,wire_length_um,394172

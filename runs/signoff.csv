name,figure,value
tamega_alf,bench_cycles_per_ksample,3000
tamega_alf,bench_latency_cycles,27908
tamega_alf,cell_area_um2,10966.7
tamega_alf,core_area_um2,31415.8
tamega_alf,die_area_um2,32202
tamega_alf,excepted_endpoints,561
tamega_alf,exceptions,15
tamega_alf,hold_slack_ns,0.007866
tamega_alf,max_delays_ns,15.889
tamega_alf,period_ns,0.889
tamega_alf,power_mw,54.8065
tamega_alf,setup_slack_ns,0.032165
tamega_alf,synth_cells,62357
tamega_alf,timed_endpoints,59288
tamega_alf,wire_length_um,393660

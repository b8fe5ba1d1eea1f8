name,figure,value
tamega_alf,bench_cycles_per_ksample,3000
tamega_alf,bench_latency_cycles,27908
tamega_alf,cell_area_um2,11112.1
tamega_alf,core_area_um2,31415.8
tamega_alf,die_area_um2,32202
tamega_alf,excepted_endpoints,561
tamega_alf,exceptions,15
tamega_alf,hold_slack_ns,0.008466
tamega_alf,max_delays_ns,15.889
tamega_alf,period_ns,0.889
tamega_alf,power_mw,37.3983
tamega_alf,setup_slack_ns,0.025311
tamega_alf,synth_cells,62639
tamega_alf,timed_endpoints,59302
tamega_alf,wire_length_um,395517
tamega_alf_1200,bench_cycles_per_ksample,3000
tamega_alf_1200,bench_latency_cycles,27908
tamega_alf_1200,cell_area_um2,11151.3
tamega_alf_1200,core_area_um2,31415.8
tamega_alf_1200,die_area_um2,32202
tamega_alf_1200,excepted_endpoints,561
tamega_alf_1200,exceptions,15
tamega_alf_1200,hold_slack_ns,0.007687
tamega_alf_1200,max_delays_ns,15.833
tamega_alf_1200,period_ns,0.833
tamega_alf_1200,power_mw,38.3525
tamega_alf_1200,setup_slack_ns,0.025359
tamega_alf_1200,synth_cells,63084
tamega_alf_1200,timed_endpoints,59302
tamega_alf_1200,wire_length_um,395588
tamega_alf_compact,bench_cycles_per_ksample,3000
tamega_alf_compact,bench_latency_cycles,27908
tamega_alf_compact,cell_area_um2,11120.6
tamega_alf_compact,core_area_um2,26041
tamega_alf_compact,die_area_um2,26757.2
tamega_alf_compact,excepted_endpoints,561
tamega_alf_compact,exceptions,15
tamega_alf_compact,hold_slack_ns,0.008273
tamega_alf_compact,max_delays_ns,15.889
tamega_alf_compact,period_ns,0.889
tamega_alf_compact,power_mw,37.5873
tamega_alf_compact,setup_slack_ns,0.020826
tamega_alf_compact,synth_cells,62639
tamega_alf_compact,timed_endpoints,59302
tamega_alf_compact,wire_length_um,406407

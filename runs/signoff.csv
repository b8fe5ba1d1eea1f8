name,figure,value
tamega_alf,bench_cycles_per_ksample,3000
tamega_alf,bench_latency_cycles,27908
tamega_alf,cell_area_um2,11062.4
tamega_alf,core_area_um2,31415.8
tamega_alf,die_area_um2,32202
tamega_alf,excepted_endpoints,29538
tamega_alf,exceptions,15
tamega_alf,hold_slack_ns,0.007841
tamega_alf,max_delays_ns,15.889
tamega_alf,period_ns,0.889
tamega_alf,power_mw,37.2771
tamega_alf,setup_slack_ns,0.025454
tamega_alf,synth_cells,62319
tamega_alf,timed_endpoints,73771
tamega_alf,wire_length_um,395014
tamega_alf_1200,bench_cycles_per_ksample,3000
tamega_alf_1200,bench_latency_cycles,27908
tamega_alf_1200,cell_area_um2,11161.3
tamega_alf_1200,core_area_um2,31415.8
tamega_alf_1200,die_area_um2,32202
tamega_alf_1200,excepted_endpoints,29538
tamega_alf_1200,exceptions,15
tamega_alf_1200,hold_slack_ns,0.007824
tamega_alf_1200,max_delays_ns,15.833
tamega_alf_1200,period_ns,0.833
tamega_alf_1200,power_mw,38.5158
tamega_alf_1200,setup_slack_ns,0.022548
tamega_alf_1200,synth_cells,63294
tamega_alf_1200,timed_endpoints,73771
tamega_alf_1200,wire_length_um,400396
tamega_alf_compact,bench_cycles_per_ksample,3000
tamega_alf_compact,bench_latency_cycles,27908
tamega_alf_compact,cell_area_um2,11072.6
tamega_alf_compact,core_area_um2,26041
tamega_alf_compact,die_area_um2,26757.2
tamega_alf_compact,excepted_endpoints,29537
tamega_alf_compact,exceptions,15
tamega_alf_compact,hold_slack_ns,0.007846
tamega_alf_compact,max_delays_ns,15.889
tamega_alf_compact,period_ns,0.889
tamega_alf_compact,power_mw,37.757
tamega_alf_compact,setup_slack_ns,0.028653
tamega_alf_compact,synth_cells,62319
tamega_alf_compact,timed_endpoints,73770
tamega_alf_compact,wire_length_um,403746

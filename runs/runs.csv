run,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct
pdn-01,rtl L=18,2_4_pdn failed,-,-,-,-,not routed,10241.8,62205,54.31
sdc-01,rtl L=18,early sign-off failed,-,-,-,-,not routed,10477.1,64981,55.06
place-01,rtl L=18,3_4_repair_timing,23.9,0.0,-7.5,0.0988,not routed,10477.1,64981,55.06
place-02,rtl L=18,3_4_repair_timing,23.8,0.0,-7.3,0.1000,not routed,10492.4,65295,55.10
place-03,"rtl L=18, commit 7b6d30c",3_4_repair_timing,23.8,0.0,-7.3,0.1000,not routed,10492.4,65295,55.10

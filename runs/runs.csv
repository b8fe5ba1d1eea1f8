run,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct
pdn-01,rtl L=18,2_4_pdn failed,-,-,-,-,not routed,10241.8,62205,54.31
sdc-01,rtl L=18,early sign-off failed,-,-,-,-,not routed,10477.1,64981,55.06
place-01,rtl L=18,3_4_repair_timing,23.9,0.0,-7.5,0.0988,not routed,10477.1,64981,55.06
place-02,rtl L=18,3_4_repair_timing,23.8,0.0,-7.3,0.1000,not routed,10492.4,65295,55.10
place-03,"rtl L=18, commit 7b6d30c",3_4_repair_timing,23.8,0.0,-7.3,0.1000,not routed,10492.4,65295,55.10
place-04,rtl L=18,3_5_repair_timing,27.7,0.0,-7.3,0.0988,not routed,10492.3,65295,55.10
cts-01,rtl L=18,4_1_cts failed (SRAMs on leaf nets),-14.9,-52.4,-143.8,-,not routed,10614.2,66061,55.49
cts-02,rtl L=18,4_2_cts_repair,13.6,0.0,15.0,-,not routed,11195.3,73570,57.34
route-01,rtl L=18,5_3_fill (extracted),14.1,0.0,11.7,0,0,11447.0,76643,58.14
signoff-01,rtl L=18,sign-off FAIL (electrical; record),21.0,0.0,11.2,0,0,11447.0,76643,58.14
route-02,rtl L=18,5_3_fill (extracted; port buffers removed by repair),14.7,0.0,11.8,0,0,11448.4,76688,58.15
route-03,rtl L=18,5_3_fill (extracted),16.2,0.0,12.0,0,0,11474.2,76776,58.23
signoff-03,rtl L=18,sign-off PASS,20.7,0.0,11.5,0,0,11474.2,76776,58.23
signoff-04,"rtl L=18, commit 4626721, clean checkout",sign-off PASS; own four-state run fails,20.7,0.0,11.5,0,0,11474.2,76776,58.23
route-04,"rtl L=18, commit 7a076df",5_3_fill (extracted; chains along leaves; hold margin 8 ps),25.0,0.0,8.1,0,0,10966.7,69957,56.61
signoff-05,"rtl L=18, commit c387969",sign-off PASS; first leakage stage lost setup in sign-off timing,30.6,0.0,7.8,0,0,10966.7,69957,56.61
leak-01,"rtl L=18, commit f391c26",5_4_fill after leakage recovery (sign-off timing),32.2,0.0,7.9,0,0,10966.7,69957,56.61
signoff-06,"rtl L=18, commit f391c26, empty build folder",sign-off PASS; every own script passing,32.2,0.0,7.9,0,0,10966.7,69957,56.61
signoff-07,"rtl L=18, release commit 4d7606e, clean checkout",release sign-off PASS; every own script passing,32.2,0.0,7.9,0,0,10966.7,69957,56.61
grade-01a,"rtl L=18, 833 ps, block settings",5_4_fill (flow extraction),13.4,0.0,7.9,-,-,11108.9,71347,57.07
grade-01b,"rtl L=18, 833 ps, commit 1f596a6",5_4_fill (flow extraction),14.4,0.0,8.2,0,0,11100.5,71262,57.04
signoff-08,"rtl L=18, 833 ps, commit 1f596a6",sign-off PASS (grade 1.2 GHz); every own script passing,19.5,0.0,8.0,0,0,11100.5,71262,57.04
signoff-09,"rtl L=18, release commit 2e167c5, clean checkout",release sign-off PASS for both grades (1.125 GHz / 1.2 GHz); every own script passing,32.2 / 19.5,0.0,7.9 / 8.0,0,0,10966.7 / 11100.5,69957 / 71262,56.61 / 57.04
power-01a,"rtl L=18, SRAM clock gates, gate halfway (1.125 GHz / 1.2 GHz)",5_4_fill (flow extraction),12.1 / 17.2,0.0,8.1 / 7.6,-,-,11019.1 / 11125.8,70634 / 71834,-
power-01b,"rtl L=18, SRAM clock gates, gate at the pin edge, commit 2c16219 (1.125 GHz / 1.2 GHz)",5_4_fill (flow extraction); clock slew script failed at SS,12.2 / 17.2,0.0,8.0 / 7.4,-,-,10998.3 / 11106.6,70402 / 71560,-
power-01c,"rtl L=18, SRAM clock gates, gate and buffer, commit b0ed032 (1.125 GHz / 1.2 GHz)",5_4_fill (flow extraction),13.8 / 13.9,0.0,8.3 / 6.5,0,0,11039.6 / 11134.7,70868 / 71908,56.85 / 57.15
signoff-10,"rtl L=18, commit b0ed032, clean checkout (1.125 GHz / 1.2 GHz)",sign-off PASS for both grades; own scripts pass but the Liberty check at SS of 1.125 GHz,19.6 / 19.0,0.0,8.1 / 6.5,0,0,11039.6 / 11134.7,70868 / 71908,56.85 / 57.15
signoff-11,"rtl L=18, release commit d3859cb, clean checkout (1.125 GHz / 1.2 GHz)",release sign-off PASS for both grades; own scripts pass but the Liberty check at SS of 1.125 GHz,19.6 / 19.0,0.0,8.1 / 6.5,0,0,11039.6 / 11134.7,70868 / 71908,56.85 / 57.15
spares-01,"rtl L=18, spare clusters, commit 80588f2, 4 threads (1.125 GHz / 1.2 GHz)",5_4_fill (flow extraction); sign-off structure equiv rtl gatesim power pass at 1.125 GHz,18.7 / 12.1,0.0,5.4 / 8.1,-,-,11170.8 / 11299.6,72079 / 73280,-
liberty-02,"release 1.2 layouts, Liberty arcs against flat timing (1.125 GHz / 1.2 GHz)",final (model writer and flat timing in one session); no layout made,-,-,-,-,-,-,-,-
hold-01,"rtl L=18, second hold repair on the final global routes, 1.2 GHz grade from release 1.2's tree stage",5_4_fill; sign-off slack only,18.5,0.0,8.0,-,-,11193.6,72671,-
tree-01,"rtl L=18, planned clock tree without spares, 4 threads (1.125 GHz / 1.2 GHz)",5_4_fill (flow extraction),15.6 / 8.8,0.0,4.1 / 8.0,-,0,- / -,69847 / 70427,-
eco-01,"rehearsal ring_update_edge on the first layout with spares (1.125 GHz)",ECO layout; sign-off timing layout decks frozen PASS (PARTIAL),25.2,0.0,6.1,-,0,11170.8,72079,-
signoff-12,"rtl L=18, release commit ef48f33, clean checkout (1.125 GHz / 1.2 GHz)",release sign-off PASS for both grades; every own script passes,25.3 / 25.4,0.0,8.5 / 7.7,0,0,11112.1 / 11151.3,71078 / 71511,57.08 / 57.20
compact-01 A,"rtl L=18, the block's netlist in the derivative's outline with the block's floorplan rules",5_1_global_route (estimate),-10.3,-21.5,8.0,0,not routed,10920.0,-,68.08
compact-01 B,"rtl L=18, the block's netlist in the derivative's outline, derivative floorplan (commit c0a18dc)",5_1_global_route (estimate); routed with 0 violations,17.7,0.0,8.3,0,0,10941.9,-,68.16
eco-02,"rehearsal esao_chroma_bands on release 1.3 (1.125 GHz); ring_update_edge with its scan link on both grades",ECO layout; sign-off timing layout decks frozen FAIL (slack -34.6 ps at SS; power and IR on the failing workload),-49.4,-2195.5,8.5,-,0,11112.1,71078,-
signoff-13,"rtl L=18, the compact derivative's layout of compact-01 B (commit c0a18dc); records of the block and the grade",sign-off PASS (compact); every own script passes,29.6,0.0,6.9,0,0,11049.9,70778,68.16
signoff-14,"rtl L=18, release commit 934ebe0, clean checkout (1.125 GHz / 1.2 GHz / compact)",release sign-off PASS for all three configurations; every own script passes,25.3 / 25.4 / 29.6,0.0,8.5 / 7.7 / 6.9,0,0,11112.1 / 11151.3 / 11049.9,71078 / 71511 / 70778,57.08 / 57.20 / 68.16
eco-04,"rehearsal ring_update_edge with its scan link on the 1.125 GHz block and on the derivative with the 11 by 9 spare grid (block / compact)",ECO layout; sign-off timing layout decks frozen PASS (PARTIAL) on both; every ECO check and fault passes,25.3 / 20.8,0.0,8.5 / 8.3,-,0,11112.1 / 11120.6,71078 / 71453,-
eco-03,"rehearsal esao_chroma_bands on the state decode input of the band choice's select, one description per configuration (1.125 GHz / 1.2 GHz / compact)",ECO layout; sign-off timing layout decks frozen PASS (PARTIAL; power and IR not run),25.3 / 25.4 / 20.8,0.0,8.5 / 7.7 / 8.3,-,0,11112.1 / 11151.3 / 11120.6,71078 / 71511 / 71453,-
compact-02,"rtl L=18, the block's netlist in the derivative's outline, spare grid of 11 by 9 points (commit 9172f42)",5_4_fill (flow extraction); routed with 0 violations,13.2,0.0,8.6,0,0,11120.6,71453,68.85
signoff-15,"rtl L=18, release commit f9d2449, clean checkouts (1.125 GHz / 1.2 GHz / compact); the derivative's figures recorded on its new layout",release sign-off PASS for all three configurations (the derivative in a second run); every own script passes,25.3 / 25.4 / 20.8,0.0,8.5 / 7.7 / 8.3,0,0,11112.1 / 11151.3 / 11120.6,71078 / 71511 / 71453,57.08 / 57.20 / 68.85
signoff-16,"rtl L=18, release commit cb8c0d9, clean checkout (1.125 GHz / 1.2 GHz / compact); new layouts of all three, figures recorded on them",release sign-off PASS for all three configurations; every own script passes but the derivative's liberty-ports (one arc 0.92 ps optimistic),25.5 / 18.6 / 19.9,0.0,7.8 / 7.8 / 8.3,0,0,11062.4 / 11150.3 / 11089.4,70551 / 71589 / 70872,56.92 / 57.20 / 68.73
signoff-17,"rtl L=18, release commit d2ee255, clean checkout (1.125 GHz / 1.2 GHz / compact); grade and derivative laid out with the input port buffer reach, the block unchanged",release sign-off PASS for all three configurations; every own script passes,25.5 / 22.5 / 28.7,0.0,7.8 / 7.8 / 7.8,0,0,11062.4 / 11161.3 / 11072.6,70551 / 71548 / 70907,56.92 / 57.23 / 68.66

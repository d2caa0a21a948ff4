name,figure,value
wombat_ppe,bench_cycles_per_frame,30.73
wombat_ppe,cell_area_um2,682799
wombat_ppe,core_area_um2,2.55006e+06
wombat_ppe,die_area_um2,2.62088e+06
wombat_ppe,excepted_endpoints,2226
wombat_ppe,exceptions,9
wombat_ppe,hold_slack_ns,0.014011
wombat_ppe,max_delays_ns,8.695
wombat_ppe,period_ns,8.695
wombat_ppe,power_mw,29.7333
wombat_ppe,setup_slack_ns,0.873696
wombat_ppe,synth_cells,24614
wombat_ppe,timed_endpoints,38236
wombat_ppe,wire_length_um,2.41201e+06
wombat_ppe_125,bench_cycles_per_frame,30.73
wombat_ppe_125,cell_area_um2,682799
wombat_ppe_125,core_area_um2,2.55006e+06
wombat_ppe_125,die_area_um2,2.62088e+06
wombat_ppe_125,excepted_endpoints,2226
wombat_ppe_125,exceptions,9
wombat_ppe_125,hold_slack_ns,0.014011
wombat_ppe_125,max_delays_ns,8
wombat_ppe_125,period_ns,8
wombat_ppe_125,power_mw,32.319
wombat_ppe_125,setup_slack_ns,0.178696
wombat_ppe_125,synth_cells,24614
wombat_ppe_125,timed_endpoints,38236
wombat_ppe_125,wire_length_um,2.41201e+06
wombat_ppe_125_eco_metal,bench_cycles_per_frame,30.73
wombat_ppe_125_eco_metal,cell_area_um2,682799
wombat_ppe_125_eco_metal,core_area_um2,2.55006e+06
wombat_ppe_125_eco_metal,die_area_um2,2.62088e+06
wombat_ppe_125_eco_metal,excepted_endpoints,2230
wombat_ppe_125_eco_metal,exceptions,9
wombat_ppe_125_eco_metal,hold_slack_ns,0.014011
wombat_ppe_125_eco_metal,max_delays_ns,8
wombat_ppe_125_eco_metal,period_ns,8
wombat_ppe_125_eco_metal,power_mw,32.3363
wombat_ppe_125_eco_metal,setup_slack_ns,0.178696
wombat_ppe_125_eco_metal,synth_cells,24625
wombat_ppe_125_eco_metal,timed_endpoints,38248
wombat_ppe_125_eco_metal,wire_length_um,2.41242e+06
wombat_ppe_eco_metal,bench_cycles_per_frame,30.73
wombat_ppe_eco_metal,cell_area_um2,682799
wombat_ppe_eco_metal,core_area_um2,2.55006e+06
wombat_ppe_eco_metal,die_area_um2,2.62088e+06
wombat_ppe_eco_metal,excepted_endpoints,2230
wombat_ppe_eco_metal,exceptions,9
wombat_ppe_eco_metal,hold_slack_ns,0.014011
wombat_ppe_eco_metal,max_delays_ns,8.695
wombat_ppe_eco_metal,period_ns,8.695
wombat_ppe_eco_metal,power_mw,29.7492
wombat_ppe_eco_metal,setup_slack_ns,0.873696
wombat_ppe_eco_metal,synth_cells,24625
wombat_ppe_eco_metal,timed_endpoints,38248
wombat_ppe_eco_metal,wire_length_um,2.41242e+06
wombat_ppe_sky130,bench_cycles_per_frame,30.73
wombat_ppe_sky130,synth_cells,24094
wombat_ppe_t4,bench_cycles_per_frame,26.48
wombat_ppe_t4,cell_area_um2,776356
wombat_ppe_t4,core_area_um2,2.67677e+06
wombat_ppe_t4,die_area_um2,2.75282e+06
wombat_ppe_t4,excepted_endpoints,2360
wombat_ppe_t4,exceptions,9
wombat_ppe_t4,hold_slack_ns,0.015801
wombat_ppe_t4,max_delays_ns,8.695
wombat_ppe_t4,period_ns,8.695
wombat_ppe_t4,power_mw,33.2516
wombat_ppe_t4,setup_slack_ns,0.51194
wombat_ppe_t4,synth_cells,26904
wombat_ppe_t4,timed_endpoints,43814
wombat_ppe_t4,wire_length_um,2.7308e+06
wombat_ppe_t4_eco_metal,bench_cycles_per_frame,26.48
wombat_ppe_t4_eco_metal,cell_area_um2,776356
wombat_ppe_t4_eco_metal,core_area_um2,2.67677e+06
wombat_ppe_t4_eco_metal,die_area_um2,2.75282e+06
wombat_ppe_t4_eco_metal,excepted_endpoints,2364
wombat_ppe_t4_eco_metal,exceptions,9
wombat_ppe_t4_eco_metal,hold_slack_ns,0.015801
wombat_ppe_t4_eco_metal,max_delays_ns,8.695
wombat_ppe_t4_eco_metal,period_ns,8.695
wombat_ppe_t4_eco_metal,power_mw,33.2676
wombat_ppe_t4_eco_metal,setup_slack_ns,0.51194
wombat_ppe_t4_eco_metal,synth_cells,26634
wombat_ppe_t4_eco_metal,timed_endpoints,43826
wombat_ppe_t4_eco_metal,wire_length_um,2.73115e+06

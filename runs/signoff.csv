name,figure,value
wombat_ppe,bench_cycles_per_frame,30.73
wombat_ppe,cell_area_um2,680331
wombat_ppe,core_area_um2,2.55006e+06
wombat_ppe,die_area_um2,2.62088e+06
wombat_ppe,excepted_endpoints,2234
wombat_ppe,exceptions,10
wombat_ppe,hold_slack_ns,0.016604
wombat_ppe,max_delays_ns,8.695
wombat_ppe,period_ns,8.695
wombat_ppe,power_mw,29.3202
wombat_ppe,setup_slack_ns,0.456931
wombat_ppe,synth_cells,24556
wombat_ppe,timed_endpoints,38239
wombat_ppe,wire_length_um,2.45382e+06
wombat_ppe_eco_metal,bench_cycles_per_frame,30.73
wombat_ppe_eco_metal,cell_area_um2,680331
wombat_ppe_eco_metal,core_area_um2,2.55006e+06
wombat_ppe_eco_metal,die_area_um2,2.62088e+06
wombat_ppe_eco_metal,excepted_endpoints,2238
wombat_ppe_eco_metal,exceptions,10
wombat_ppe_eco_metal,hold_slack_ns,0.016598
wombat_ppe_eco_metal,max_delays_ns,8.695
wombat_ppe_eco_metal,period_ns,8.695
wombat_ppe_eco_metal,power_mw,29.336
wombat_ppe_eco_metal,setup_slack_ns,0.456931
wombat_ppe_eco_metal,synth_cells,24623
wombat_ppe_eco_metal,timed_endpoints,38251
wombat_ppe_eco_metal,wire_length_um,2.4543e+06
wombat_ppe_sky130,bench_cycles_per_frame,30.73
wombat_ppe_sky130,synth_cells,24156

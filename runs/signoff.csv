name,figure,value
wombat_ppe,bench_cycles_per_frame,30.73
wombat_ppe,cell_area_um2,701590
wombat_ppe,core_area_um2,2.62408e+06
wombat_ppe,die_area_um2,2.70112e+06
wombat_ppe,excepted_endpoints,3888
wombat_ppe,exceptions,10
wombat_ppe,hold_slack_ns,0.011212
wombat_ppe,max_delays_ns,8.695
wombat_ppe,period_ns,8.695
wombat_ppe,power_mw,52.1526
wombat_ppe,setup_slack_ns,0.416796
wombat_ppe,synth_cells,28444
wombat_ppe,timed_endpoints,37895
wombat_ppe,wire_length_um,2.41759e+06
wombat_ppe_sky130,bench_cycles_per_frame,30.73
wombat_ppe_sky130,synth_cells,24357
wombat_ppe_eco_metal,bench_cycles_per_frame,30.73
wombat_ppe_eco_metal,cell_area_um2,701590
wombat_ppe_eco_metal,core_area_um2,2.62408e+06
wombat_ppe_eco_metal,die_area_um2,2.70112e+06
wombat_ppe_eco_metal,excepted_endpoints,3892
wombat_ppe_eco_metal,exceptions,10
wombat_ppe_eco_metal,hold_slack_ns,0.011212
wombat_ppe_eco_metal,max_delays_ns,8.695
wombat_ppe_eco_metal,period_ns,8.695
wombat_ppe_eco_metal,power_mw,52.1687
wombat_ppe_eco_metal,setup_slack_ns,0.416379
wombat_ppe_eco_metal,synth_cells,28119
wombat_ppe_eco_metal,timed_endpoints,37907
wombat_ppe_eco_metal,wire_length_um,2.41818e+06

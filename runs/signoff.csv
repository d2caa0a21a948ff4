name,figure,value
wombat_ppe,bench_cycles_per_frame,30.73
wombat_ppe,cell_area_um2,704439
wombat_ppe,core_area_um2,2.62408e+06
wombat_ppe,die_area_um2,2.70112e+06
wombat_ppe,excepted_endpoints,3840
wombat_ppe,exceptions,10
wombat_ppe,hold_slack_ns,0.0179
wombat_ppe,max_delays_ns,8.695
wombat_ppe,period_ns,8.695
wombat_ppe,power_mw,52.5313
wombat_ppe,setup_slack_ns,0.189748
wombat_ppe,synth_cells,28444
wombat_ppe,timed_endpoints,37871
wombat_ppe,wire_length_um,2.42008e+06
wombat_ppe_sky130,bench_cycles_per_frame,30.73
wombat_ppe_sky130,synth_cells,24357

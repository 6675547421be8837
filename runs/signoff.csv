name,figure,value
swordfish_demod,bench_carrier_loop_cycles,14
swordfish_demod,bench_msym_per_s,133.01
swordfish_demod,cell_area_um2,974126
swordfish_demod,core_area_um2,2.27032e+06
swordfish_demod,die_area_um2,2.33688e+06
swordfish_demod,excepted_endpoints,8842
swordfish_demod,exceptions,8
swordfish_demod,hold_slack_ns,0.061312
swordfish_demod,max_delays_ns,7.5
swordfish_demod,period_ns,7.518
swordfish_demod,power_mw,127.616
swordfish_demod,setup_slack_ns,-0.180195
swordfish_demod,synth_cells,108122
swordfish_demod,timed_endpoints,31632
swordfish_demod,wire_length_um,2.29951e+06

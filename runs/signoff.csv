name,figure,value
swordfish_demod,bench_carrier_loop_cycles,15
swordfish_demod,bench_msym_per_s,133.01
swordfish_demod,cell_area_um2,964898
swordfish_demod,core_area_um2,2.27032e+06
swordfish_demod,die_area_um2,2.33688e+06
swordfish_demod,excepted_endpoints,9206
swordfish_demod,exceptions,8
swordfish_demod,hold_slack_ns,0.057678
swordfish_demod,max_delays_ns,7.5
swordfish_demod,other_power_mw,90.264
swordfish_demod,period_ns,7.518
swordfish_demod,power_mw,106.143
swordfish_demod,setup_slack_ns,0.098535
swordfish_demod,synth_cells,121045
swordfish_demod,timed_endpoints,33106
swordfish_demod,wire_length_um,2.47944e+06

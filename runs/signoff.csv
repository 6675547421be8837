name,figure,value
swordfish_demod,bench_carrier_loop_cycles,15
swordfish_demod,bench_msym_per_s,133.01
swordfish_demod,cell_area_um2,982008
swordfish_demod,core_area_um2,2.27032e+06
swordfish_demod,die_area_um2,2.33688e+06
swordfish_demod,excepted_endpoints,9206
swordfish_demod,exceptions,8
swordfish_demod,hold_slack_ns,0.041033
swordfish_demod,max_delays_ns,7.5
swordfish_demod,other_power_mw,90.3545
swordfish_demod,period_ns,7.518
swordfish_demod,power_mw,106.26
swordfish_demod,setup_slack_ns,0.076335
swordfish_demod,synth_cells,121045
swordfish_demod,timed_endpoints,33120
swordfish_demod,wire_length_um,2.49079e+06
swordfish_demod_rev3,bench_carrier_loop_cycles,15
swordfish_demod_rev3,bench_msym_per_s,133.01
swordfish_demod_rev3,cell_area_um2,982008
swordfish_demod_rev3,core_area_um2,2.27032e+06
swordfish_demod_rev3,die_area_um2,2.33688e+06
swordfish_demod_rev3,excepted_endpoints,9212
swordfish_demod_rev3,exceptions,8
swordfish_demod_rev3,hold_slack_ns,0.041033
swordfish_demod_rev3,max_delays_ns,7.5
swordfish_demod_rev3,other_power_mw,90.3675
swordfish_demod_rev3,period_ns,7.518
swordfish_demod_rev3,power_mw,106.288
swordfish_demod_rev3,setup_slack_ns,0.076441
swordfish_demod_rev3,synth_cells,121331
swordfish_demod_rev3,timed_endpoints,33138
swordfish_demod_rev3,wire_length_um,2.49505e+06

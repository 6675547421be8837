name,figure,value
swordfish_demod,bench_carrier_loop_cycles,15
swordfish_demod,bench_msym_per_s,133.01
swordfish_demod,cell_area_um2,1.00928e+06
swordfish_demod,core_area_um2,2.27032e+06
swordfish_demod,die_area_um2,2.33688e+06
swordfish_demod,excepted_endpoints,9538
swordfish_demod,exceptions,8
swordfish_demod,hold_slack_ns,0.048016
swordfish_demod,max_delays_ns,6.6
swordfish_demod,other_power_mw,92.0606
swordfish_demod,period_ns,7.518
swordfish_demod,power_mw,108.845
swordfish_demod,setup_slack_ns,0.520769
swordfish_demod,synth_cells,123842
swordfish_demod,timed_endpoints,33553
swordfish_demod,wire_length_um,2.75326e+06
swordfish_demod_150,bench_carrier_loop_cycles,15
swordfish_demod_150,bench_msym_per_s,150.02
swordfish_demod_150,cell_area_um2,1.00928e+06
swordfish_demod_150,core_area_um2,2.27032e+06
swordfish_demod_150,die_area_um2,2.33688e+06
swordfish_demod_150,excepted_endpoints,9538
swordfish_demod_150,exceptions,8
swordfish_demod_150,hold_slack_ns,0.048016
swordfish_demod_150,max_delays_ns,6.6
swordfish_demod_150,other_power_mw,103.825
swordfish_demod_150,period_ns,6.666
swordfish_demod_150,power_mw,122.755
swordfish_demod_150,setup_slack_ns,0.00844
swordfish_demod_150,synth_cells,123842
swordfish_demod_150,timed_endpoints,33553
swordfish_demod_150,wire_length_um,2.75326e+06

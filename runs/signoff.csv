name,figure,value
swordfish_demod,bench_carrier_loop_cycles,15
swordfish_demod,bench_msym_per_s,133.01
swordfish_demod,cell_area_um2,1.02078e+06
swordfish_demod,core_area_um2,2.27032e+06
swordfish_demod,die_area_um2,2.33688e+06
swordfish_demod,excepted_endpoints,9202
swordfish_demod,exceptions,8
swordfish_demod,hold_slack_ns,0.050175
swordfish_demod,max_delays_ns,7.5
swordfish_demod,period_ns,7.518
swordfish_demod,power_mw,132.57
swordfish_demod,setup_slack_ns,0.159625
swordfish_demod,synth_cells,119913
swordfish_demod,timed_endpoints,32704
swordfish_demod,wire_length_um,2.44204e+06
swordfish_demod_rev2,bench_carrier_loop_cycles,15
swordfish_demod_rev2,bench_msym_per_s,133.01
swordfish_demod_rev2,cell_area_um2,1.021e+06
swordfish_demod_rev2,core_area_um2,2.27032e+06
swordfish_demod_rev2,die_area_um2,2.33688e+06
swordfish_demod_rev2,excepted_endpoints,9206
swordfish_demod_rev2,exceptions,8
swordfish_demod_rev2,hold_slack_ns,0.050309
swordfish_demod_rev2,max_delays_ns,7.5
swordfish_demod_rev2,period_ns,7.518
swordfish_demod_rev2,power_mw,132.588
swordfish_demod_rev2,setup_slack_ns,0.15698
swordfish_demod_rev2,synth_cells,119863
swordfish_demod_rev2,timed_endpoints,32716
swordfish_demod_rev2,wire_length_um,2.44894e+06

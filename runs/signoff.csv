name,figure,value
bfa,bench_cycles,71747
bfa,bench_report_cycles,32721
bfa,bench_tone_cycles,256
bfa,cell_area_um2,17112.6
bfa,core_area_um2,57556.1
bfa,die_area_um2,59773.7
bfa,excepted_endpoints,8
bfa,exceptions,6
bfa,hold_slack_ns,0.009105
bfa,max_delays_ns,0.7407
bfa,period_ns,0.7407
bfa,power_mw,83.3009
bfa,setup_slack_ns,0.019099
bfa,synth_cells,79976
bfa,timed_endpoints,112042
bfa,wire_length_um,873053

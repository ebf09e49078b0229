name,figure,value
bfa,bench_cycles,71747
bfa,bench_report_cycles,32721
bfa,bench_tone_cycles,256
bfa,cell_area_um2,17041.5
bfa,core_area_um2,57556.1
bfa,die_area_um2,59773.7
bfa,excepted_endpoints,8
bfa,exceptions,6
bfa,hold_slack_ns,0.008218
bfa,max_delays_ns,0.7407
bfa,period_ns,0.7407
bfa,power_mw,82.6067
bfa,setup_slack_ns,0.022922
bfa,synth_cells,79629
bfa,timed_endpoints,112074
bfa,wire_length_um,877893

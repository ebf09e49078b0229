name,figure,value
bfa,bench_cycles,71747
bfa,bench_report_cycles,32721
bfa,bench_tone_cycles,256
bfa,cell_area_um2,17163.5
bfa,core_area_um2,52407.5
bfa,die_area_um2,54450
bfa,excepted_endpoints,8
bfa,exceptions,6
bfa,hold_slack_ns,0.007807
bfa,max_delays_ns,0.6667
bfa,period_ns,0.6667
bfa,power_mw,87.163
bfa,setup_slack_ns,0.038098
bfa,synth_cells,82763
bfa,timed_endpoints,112072
bfa,wire_length_um,856103

name,figure,value
sopt_tracker,bench_block_cycles,3898
sopt_tracker,cell_area_um2,21086.6
sopt_tracker,core_area_um2,73641.7
sopt_tracker,die_area_um2,75331.2
sopt_tracker,die_aspect_ratio,6
sopt_tracker,excepted_endpoints,564
sopt_tracker,exceptions,15
sopt_tracker,hold_slack_ns,0.007548
sopt_tracker,max_delays_ns,0.952
sopt_tracker,period_ns,0.952
sopt_tracker,power_mw,93.2588
sopt_tracker,setup_slack_ns,0.021217
sopt_tracker,synth_cells,128911
sopt_tracker,timed_endpoints,113422
sopt_tracker,wire_length_um,1.36573e+06

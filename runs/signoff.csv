name,figure,value
sopt_tracker,bench_block_cycles,3898
sopt_tracker,cell_area_um2,21686.9
sopt_tracker,core_area_um2,74001.1
sopt_tracker,die_area_um2,75694.7
sopt_tracker,die_aspect_ratio,6
sopt_tracker,excepted_endpoints,556
sopt_tracker,exceptions,15
sopt_tracker,hold_slack_ns,0.007794
sopt_tracker,max_delays_ns,0.952
sopt_tracker,period_ns,0.952
sopt_tracker,power_mw,93.9584
sopt_tracker,setup_slack_ns,0.025022
sopt_tracker,synth_cells,128911
sopt_tracker,timed_endpoints,113432
sopt_tracker,wire_length_um,1.37994e+06

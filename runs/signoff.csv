name,figure,value
sopt_tracker,bench_block_cycles,3897
sopt_tracker,cell_area_um2,21207.2
sopt_tracker,core_area_um2,73641.7
sopt_tracker,die_area_um2,75331.2
sopt_tracker,die_aspect_ratio,6
sopt_tracker,excepted_endpoints,556
sopt_tracker,exceptions,15
sopt_tracker,hold_slack_ns,0.008705
sopt_tracker,max_delays_ns,0.952
sopt_tracker,period_ns,0.952
sopt_tracker,power_mw,89.6078
sopt_tracker,setup_slack_ns,0.02234
sopt_tracker,synth_cells,127720
sopt_tracker,timed_endpoints,110646
sopt_tracker,wire_length_um,1.3666e+06

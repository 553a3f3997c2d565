name,figure,value
cire,bench_cycles,36362
cire,bench_event_cycles,1024
cire,bench_lanes,8
cire,bench_pass_cycles,115472
cire,cell_area_um2,2.65836e+06
cire,core_area_um2,6.32312e+06
cire,die_area_um2,6.48184e+06
cire,event_lane_cycles,8192
cire,excepted_endpoints,522
cire,exceptions,12
cire,hold_slack_ns,0.095308
cire,max_delays_ns,8
cire,period_ns,8
cire,power_mw,141.612
cire,setup_slack_ns,0.492235
cire,synth_cells,110138
cire,timed_endpoints,189559
cire,wire_length_um,8.0676e+06

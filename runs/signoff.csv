name,figure,value
cire,bench_cycles,36362
cire,bench_event_cycles,1024
cire,bench_lanes,8
cire,bench_pass_cycles,115472
cire,cell_area_um2,2.63546e+06
cire,core_area_um2,6.32312e+06
cire,die_area_um2,6.48184e+06
cire,event_lane_cycles,8192
cire,excepted_endpoints,522
cire,exceptions,12
cire,hold_slack_ns,0.118661
cire,max_delays_ns,8
cire,period_ns,8
cire,power_mw,219.702
cire,setup_slack_ns,0.520175
cire,synth_cells,128848
cire,timed_endpoints,188272
cire,wire_length_um,8.6966e+06

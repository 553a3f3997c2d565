name,figure,value
cire,bench_cycles,36362
cire,bench_event_cycles,1024
cire,bench_lanes,8
cire,cell_area_um2,2.63422e+06
cire,core_area_um2,6.32312e+06
cire,die_area_um2,6.47931e+06
cire,event_lane_cycles,8192
cire,excepted_endpoints,522
cire,exceptions,12
cire,hold_slack_ns,0.126702
cire,max_delays_ns,8
cire,period_ns,8
cire,power_mw,220.385
cire,setup_slack_ns,0.499765
cire,synth_cells,128848
cire,timed_endpoints,188272
cire,wire_length_um,8.69568e+06

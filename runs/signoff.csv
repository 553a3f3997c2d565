name,figure,value
cire,bench_cycles,36362
cire,bench_event_cycles,1024
cire,bench_lanes,8
cire,bench_pass_cycles,115472
cire,cell_area_um2,2.6512e+06
cire,core_area_um2,6.32312e+06
cire,die_area_um2,6.48184e+06
cire,event_lane_cycles,8192
cire,excepted_endpoints,528
cire,exceptions,12
cire,hold_slack_ns,0.109213
cire,max_delays_ns,8
cire,period_ns,8
cire,power_mw,139.712
cire,setup_slack_ns,0.459716
cire,synth_cells,110138
cire,timed_endpoints,189574
cire,wire_length_um,7.8756e+06
cire4,bench_cycles,57019
cire4,bench_event_cycles,2048
cire4,bench_lanes,4
cire4,bench_pass_cycles,230669
cire4,cell_area_um2,1.95573e+06
cire4,core_area_um2,5.24219e+06
cire4,die_area_um2,5.38449e+06
cire4,event_lane_cycles,8192
cire4,excepted_endpoints,510
cire4,exceptions,12
cire4,hold_slack_ns,0.066598
cire4,max_delays_ns,8
cire4,pass_lane_cycles,922676
cire4,period_ns,8
cire4,power_mw,108.097
cire4,setup_slack_ns,0.320703
cire4,synth_cells,76293
cire4,timed_endpoints,145201
cire4,wire_length_um,6.18933e+06

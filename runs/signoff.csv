name,figure,value
kura_lane,bench_cycles,37456
kura_lane,bench_cycles_per_point,11.422
kura_lane,bench_steady_end_ns,36139
kura_lane,bench_steady_start_ns,4286.6
kura_lane,cell_area_um2,7191.1
kura_lane,core_area_um2,16435
kura_lane,die_area_um2,16939.9
kura_lane,excepted_endpoints,0
kura_lane,exceptions,4
kura_lane,hold_slack_ns,0.007851
kura_lane,period_ns,1.111
kura_lane,power_mw,19.8169
kura_lane,setup_slack_ns,0.010637
kura_lane,synth_cells,40758
kura_lane,timed_endpoints,27268
kura_lane,wire_length_um,309864
kura_tes,bench_cycles,37456
kura_tes,bench_cycles_per_point,11.422
kura_tes,bench_steady_end_ns,36139
kura_tes,bench_steady_start_ns,4286.6
kura_tes,cell_area_um2,4801.15
kura_tes,core_area_um2,96805.6
kura_tes,die_area_um2,98560.8
kura_tes,excepted_endpoints,6044
kura_tes,exceptions,11
kura_tes,hold_slack_ns,0.006841
kura_tes,max_delays_ns,10.909
kura_tes,period_ns,1.111
kura_tes,power_mw,101.519
kura_tes,setup_slack_ns,0.016135
kura_tes,synth_cells,25252
kura_tes,timed_endpoints,26330
kura_tes,wire_length_um,286389

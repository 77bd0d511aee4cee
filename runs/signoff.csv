name,figure,value
kura_lane,bench_cycles,37456
kura_lane,bench_cycles_per_point,11.422
kura_lane,bench_steady_end_ns,36139
kura_lane,bench_steady_start_ns,4286.6
kura_lane,cell_area_um2,7178.99
kura_lane,core_area_um2,16488.2
kura_lane,die_area_um2,16994
kura_lane,excepted_endpoints,0
kura_lane,exceptions,4
kura_lane,hold_slack_ns,0.01019
kura_lane,period_ns,1.111
kura_lane,power_mw,19.799
kura_lane,setup_slack_ns,0.013511
kura_lane,synth_cells,40858
kura_lane,timed_endpoints,27242
kura_lane,wire_length_um,305886
kura_tes,bench_cycles,37456
kura_tes,bench_cycles_per_point,11.422
kura_tes,bench_steady_end_ns,36139
kura_tes,bench_steady_start_ns,4286.6
kura_tes,cell_area_um2,4829.03
kura_tes,core_area_um2,96805.6
kura_tes,die_area_um2,98560.8
kura_tes,excepted_endpoints,6024
kura_tes,exceptions,11
kura_tes,hold_slack_ns,0.008758
kura_tes,max_delays_ns,10.909
kura_tes,period_ns,1.111
kura_tes,power_mw,101.316
kura_tes,setup_slack_ns,0.017549
kura_tes,synth_cells,25361
kura_tes,timed_endpoints,26230
kura_tes,wire_length_um,290611

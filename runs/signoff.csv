name,figure,value
fvs_tile,bench_lanes,1
fvs_tile,bench_step_cycles,16512
fvs_tile,bench_virus_end_ns,18257.4
fvs_tile,bench_virus_start_ns,1121.38
fvs_tile,cell_area_um2,7712.69
fvs_tile,core_area_um2,17452.3
fvs_tile,die_area_um2,18686.3
fvs_tile,excepted_endpoints,0
fvs_tile,exceptions,1
fvs_tile,hold_slack_ns,0.006332
fvs_tile,period_ns,0.952
fvs_tile,power_mw,45.8911
fvs_tile,setup_slack_ns,0.035372
fvs_tile,synth_cells,44607
fvs_tile,timed_endpoints,39606
fvs_tile,wire_length_um,340047
fvs_tile_eco,bench_lanes,1
fvs_tile_eco,bench_step_cycles,16671
fvs_tile_eco,bench_virus_end_ns,18257.4
fvs_tile_eco,bench_virus_start_ns,1121.38
fvs_tile_eco,cell_area_um2,7747.05
fvs_tile_eco,core_area_um2,17452.3
fvs_tile_eco,die_area_um2,18686.3
fvs_tile_eco,excepted_endpoints,0
fvs_tile_eco,exceptions,1
fvs_tile_eco,hold_slack_ns,0.006332
fvs_tile_eco,period_ns,0.952
fvs_tile_eco,power_mw,45.903
fvs_tile_eco,setup_slack_ns,0.035372
fvs_tile_eco,synth_cells,44775
fvs_tile_eco,timed_endpoints,39610
fvs_tile_eco,wire_length_um,343676
fvs_top,bench_lanes,1
fvs_top,bench_step_cycles,16512
fvs_top,bench_virus_end_ns,18257.4
fvs_top,bench_virus_start_ns,1121.38
fvs_top,cell_area_um2,11557.1
fvs_top,core_area_um2,140652
fvs_top,die_area_um2,141012
fvs_top,excepted_endpoints,1498
fvs_top,exceptions,8
fvs_top,hold_slack_ns,0.007439
fvs_top,max_delays_ns,18.752
fvs_top,period_ns,0.952
fvs_top,power_mw,282.2
fvs_top,setup_slack_ns,0.023278
fvs_top,step_lane_cycles,16512
fvs_top,synth_cells,36354
fvs_top,timed_endpoints,69246
fvs_top,wire_length_um,491481
fvs_top_eco,bench_lanes,1
fvs_top_eco,bench_step_cycles,16671
fvs_top_eco,bench_virus_end_ns,18257.4
fvs_top_eco,bench_virus_start_ns,1121.38
fvs_top_eco,cell_area_um2,11593.8
fvs_top_eco,core_area_um2,140652
fvs_top_eco,die_area_um2,141012
fvs_top_eco,excepted_endpoints,1488
fvs_top_eco,exceptions,8
fvs_top_eco,hold_slack_ns,0.008767
fvs_top_eco,max_delays_ns,18.752
fvs_top_eco,period_ns,0.952
fvs_top_eco,power_mw,282.198
fvs_top_eco,setup_slack_ns,0.046179
fvs_top_eco,step_lane_cycles,16671
fvs_top_eco,synth_cells,36471
fvs_top_eco,timed_endpoints,69330
fvs_top_eco,wire_length_um,534608

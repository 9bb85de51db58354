name,figure,value
fvs_tile,bench_lanes,2
fvs_tile,bench_step_cycles,8257
fvs_tile,bench_virus_end_ns,18257.4
fvs_tile,bench_virus_start_ns,1121.38
fvs_tile,cell_area_um2,11187.2
fvs_tile,core_area_um2,22401.9
fvs_tile,die_area_um2,23796.9
fvs_tile,excepted_endpoints,0
fvs_tile,exceptions,1
fvs_tile,hold_slack_ns,0.007925
fvs_tile,period_ns,0.952
fvs_tile,power_mw,57.0677
fvs_tile,setup_slack_ns,0.03339
fvs_tile,synth_cells,64379
fvs_tile,timed_endpoints,55184
fvs_tile,wire_length_um,541388
fvs_top,bench_lanes,2
fvs_top,bench_step_cycles,8257
fvs_top,bench_virus_end_ns,18257.4
fvs_top,bench_virus_start_ns,1121.38
fvs_top,cell_area_um2,10723.9
fvs_top,core_area_um2,170254
fvs_top,die_area_um2,170644
fvs_top,excepted_endpoints,1498
fvs_top,exceptions,8
fvs_top,hold_slack_ns,0.008316
fvs_top,max_delays_ns,18.752
fvs_top,period_ns,0.952
fvs_top,power_mw,349.054
fvs_top,setup_slack_ns,0.039647
fvs_top,step_lane_cycles,16514
fvs_top,synth_cells,36733
fvs_top,timed_endpoints,69246
fvs_top,wire_length_um,498862

name,figure,value
trsv_lane,bench_lanes,8
trsv_lane,bench_level_gap_cycles,33
trsv_lane,bench_single_latency_cycles,30
trsv_lane,bench_solve6_nnz_per_cycle,4.215
trsv_lane,bench_solve_nnz_per_cycle,4.689
trsv_lane,bench_spmv_nnz_per_cycle,7.258
trsv_lane,cell_area_um2,5489.36
trsv_lane,core_area_um2,13301.2
trsv_lane,die_area_um2,17522.1
trsv_lane,excepted_endpoints,0
trsv_lane,exceptions,2
trsv_lane,hold_slack_ns,0.004415
trsv_lane,period_ns,1.176
trsv_lane,power_mw,38.2895
trsv_lane,setup_slack_ns,0.094111
trsv_lane,synth_cells,23267
trsv_lane,timed_endpoints,33970
trsv_lane,wire_length_um,227675
trsv_tile,bench_lanes,8
trsv_tile,bench_level_gap_cycles,33
trsv_tile,bench_single_latency_cycles,30
trsv_tile,bench_solve6_nnz_per_cycle,4.215
trsv_tile,bench_solve_nnz_per_cycle,4.689
trsv_tile,bench_spmv_nnz_per_cycle,7.258
trsv_tile,cell_area_um2,5994.26
trsv_tile,core_area_um2,76396.4
trsv_tile,die_area_um2,223859
trsv_tile,excepted_endpoints,0
trsv_tile,exceptions,1
trsv_tile,hold_slack_ns,0.004827
trsv_tile,period_ns,1.176
trsv_tile,power_mw,328.685
trsv_tile,setup_slack_ns,0.041373
trsv_tile,solve6_nnz_per_lane_cycle,0.526875
trsv_tile,solve_nnz_per_lane_cycle,0.586125
trsv_tile,spmv_nnz_per_lane_cycle,0.90725
trsv_tile,synth_cells,27261
trsv_tile,timed_endpoints,43328
trsv_tile,wire_length_um,1.16045e+06
trsv_tile_eco,bench_lanes,8
trsv_tile_eco,bench_level_gap_cycles,33
trsv_tile_eco,bench_single_latency_cycles,30
trsv_tile_eco,bench_solve6_nnz_per_cycle,4.034
trsv_tile_eco,bench_solve_nnz_per_cycle,4.425
trsv_tile_eco,bench_spmv_nnz_per_cycle,6.696
trsv_tile_eco,cell_area_um2,6096.23
trsv_tile_eco,core_area_um2,76396.4
trsv_tile_eco,die_area_um2,223859
trsv_tile_eco,eco_cells_added,25
trsv_tile_eco,eco_cells_moved,0
trsv_tile_eco,eco_cells_removed,7
trsv_tile_eco,eco_cells_resized,0
trsv_tile_eco,eco_nets_rerouted,84
trsv_tile_eco,excepted_endpoints,0
trsv_tile_eco,exceptions,1
trsv_tile_eco,hold_slack_ns,0.006862
trsv_tile_eco,period_ns,1.176
trsv_tile_eco,power_mw,322.797
trsv_tile_eco,setup_slack_ns,0.054862
trsv_tile_eco,solve6_nnz_per_lane_cycle,0.50425
trsv_tile_eco,solve_nnz_per_lane_cycle,0.553125
trsv_tile_eco,spmv_nnz_per_lane_cycle,0.837
trsv_tile_eco,synth_cells,27106
trsv_tile_eco,timed_endpoints,42544
trsv_tile_eco,wire_length_um,1.16561e+06
trsv_tile_eco2,bench_lanes,8
trsv_tile_eco2,bench_level_gap_cycles,33
trsv_tile_eco2,bench_single_latency_cycles,30
trsv_tile_eco2,bench_solve6_nnz_per_cycle,4.034
trsv_tile_eco2,bench_solve_nnz_per_cycle,4.425
trsv_tile_eco2,bench_spmv_nnz_per_cycle,6.696
trsv_tile_eco2,cell_area_um2,6096.58
trsv_tile_eco2,core_area_um2,76396.4
trsv_tile_eco2,die_area_um2,223859
trsv_tile_eco2,eco_cells_added,3
trsv_tile_eco2,eco_cells_moved,0
trsv_tile_eco2,eco_cells_removed,0
trsv_tile_eco2,eco_cells_resized,0
trsv_tile_eco2,eco_nets_rerouted,7
trsv_tile_eco2,excepted_endpoints,0
trsv_tile_eco2,exceptions,1
trsv_tile_eco2,hold_slack_ns,0.006862
trsv_tile_eco2,period_ns,1.176
trsv_tile_eco2,power_mw,322.797
trsv_tile_eco2,setup_slack_ns,0.054862
trsv_tile_eco2,solve6_nnz_per_lane_cycle,0.50425
trsv_tile_eco2,solve_nnz_per_lane_cycle,0.553125
trsv_tile_eco2,spmv_nnz_per_lane_cycle,0.837
trsv_tile_eco2,synth_cells,27208
trsv_tile_eco2,timed_endpoints,42544
trsv_tile_eco2,wire_length_um,1.16561e+06

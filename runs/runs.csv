run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
tile_place_default_repair,tile,9_detail_place,-0.071,-0.546,0.001,,,6755,tile_place_repair
tile_place_area_for_slack,tile,9_detail_place,-0.059,-0.321,0.001,,,6817,tile_place_repair
tile_place_wide_lane,tile,9_detail_place,-0.146,-1.544,0.003,,,6515,tile_grid_drop
tile_place_spine_m5,tile,9_detail_place,-0.130,-1.544,0.001,,,6563,tile_grid_drop
tile_place_spine_m6,tile,9_detail_place,-0.145,-0.890,0.001,9,,6065,tile_scan_ports
tile_place_scan_en_as_given,tile,9_detail_place,-0.143,-1.288,-8.204,,,,tile_scan_enable
tile_place_scan_en_launch_cycles,tile,9_detail_place,-0.222,-2.141,0.002,73,,6575,tile_scan_enable
lane_place_first,lane,9_detail_place,-0.007,-0.007,0.001,,,4649,lane_first_place
lane_place_repair,lane,9_detail_place,0.078,0.000,0.003,,,4695,lane_first_place
lane_place_scan_enable,lane,9_detail_place,0.083,0.000,0.004,,,4654,lane_first_place
tile_place_regions_middle,tile,9_detail_place,-0.235,-3.098,0.001,1702,,,tile_place_regions
tile_place_regions_west_40,tile,9_detail_place,-0.216,-2.835,0.016,42983,,6322,tile_place_regions
tile_place_regions_west_120,tile,9_detail_place,-0.219,-6.614,0.015,64143,,,tile_place_regions
tile_place_free,tile,9_detail_place,-0.227,-2.609,-0.002,15,,6079,tile_place_regions
tile_place_rtl_update,tile,9_detail_place,-0.244,-3.505,0.001,109,,6418,
tile_clock_one_call,tile,12_detail_route,0.047,0.000,0.011,0,0,8954,tile_clock_tree
tile_clock_gates_first,tile,12_detail_route,0.077,0.000,0.009,0,0,8506,tile_clock_tree
tile_route_fill_after,tile,12_detail_route,0.062,0.000,0.006,0,0,8920,tile_route
tile_route_decap_before,tile,12_detail_route,0.119,0.000,0.008,0,0,8866,tile_route
lane_route_sram_on_leaf,lane,12_detail_route,0.116,0.000,0.006,0,0,5122,lane_clock_slew
lane_route_sram_buffer,lane,12_detail_route,0.085,0.000,-0.0004,0,0,5069,lane_route
lane_route_eco_signoff_parasitics,lane,13_eco,0.086,0.000,0.012,0,0,5125,lane_route
lane_route_eco_extracted,lane,13_eco,0.086,0.000,0.011,0,0,5120,lane_route
lane_signoff_whole,lane,13_eco,0.086,0.000,0.011,0,0,5120,lane_signoff
lane_budget_revised,lane,13_eco,0.091,0.000,0.012,0,0,5051,flat_timing
tile_clock_port_column,tile,12_detail_route,0.126,0.000,0.009,0,0,,tile_clock_balance
tile_eco_hold,tile,13_eco,0.126,0.000,0.021,0,0,,tile_clock_balance
tile_signoff_eco,tile,13_eco,0.099,0.000,-0.003,0,,,tile_signoff
tile_signoff_renamed,tile,13_eco,,,,0,,,tile_signoff
flat_first,tile,13_eco,0.091,0.000,0.004,,,,flat_timing
solve6_trace_before,lane,rtl,,,,,,,lane_solve_tail
solve6_trace_after,lane,rtl,,,,,,,lane_solve_tail
tile_scan_swap_all,tile,8_scan_stitch,,,,,,,tile_scan_ends
tile_scan_ends_kept,tile,8_scan_stitch,,,,,,,tile_scan_ends
tile_ir_signoff_pins_whole,tile,13_eco,,,,,,,tile_grid_drop
tile_ir_estimate_pins_whole,tile,9_detail_place,,,,,,,tile_grid_drop
tile_ir_estimate_pins_cut,tile,9_detail_place,,,,,,,tile_grid_drop
lane_signoff_pins,lane,13_eco,0.110,0.000,0.010,0,0,5119,lane_signoff
flat_pins,tile,13_eco,0.104,0.000,0.010,,,,flat_timing
tile_budget_view,tile,13_eco,0.075,0.000,0.022,,,,flat_timing
flat_budget_view,tile,13_eco,0.087,0.000,0.010,,,,flat_timing
flat_release_attempt,tile,13_eco,0.079,0.000,0.025,,,,flat_timing
release_1_0,both,13_eco,,,,,,,release_1_0
lane_release_1_0,lane,13_eco,0.115,0.000,0.0095,0,0,5106,release_1_0
tile_release_1_0,tile,13_eco,,,,0,,,release_1_0
flat_release_1_0,tile,13_eco,0.052,0.000,0.010,,,,flat_timing
lane_release_bars,lane,13_eco,0.115,0.000,0.0095,0,0,5106,release_1_0
tile_release_bars,tile,13_eco,0.052,0.000,0.022,0,0,,release_1_0
tile_signoff_pins,tile,13_eco,0.125,0.000,0.022,0,0,,tile_signoff
tile_release_1_0_rerun,tile,13_eco,0.052,0.000,0.022,0,0,,release_1_0
mutants_lane_1_0_1,lane,rtl,,,,,,,bench_mutants_1_0_1
mutants_tile_1_0_1,tile,rtl,,,,,,,bench_mutants_1_0_1
lane_ports_1_0_1,tile,13_eco,,,,,,,lane_ports
tile_views_1_0_1,tile,13_eco,,,,,,,tile_views
handoff_sdc_router,tile,13_eco,,,,,,,handoff_sdc
handoff_sdc_1_0_1,tile,13_eco,,,,,,,handoff_sdc
release_1_0_1,lane,13_eco,0.115,0.000,0.0095,0,0,5106,release_1_0_1
release_1_0_1,tile,13_eco,0.052,0.000,0.022,0,0,8421,release_1_0_1
lane_release_1_0_1,lane,13_eco,0.115,0.000,0.0095,0,0,5106,release_1_0_1
tile_release_1_0_1,tile,13_eco,0.052,0.000,0.022,0,0,8421,release_1_0_1
tile_clock_before,tile,13_eco,0.052,0.000,0.022,22,0,8421,tile_clock_plan
repair_classes_1_0_1,tile,11_global_route,,,,,,,tile_repair_buffers
repair_classes_noise_off,tile,11_global_route,,,,,,,tile_repair_buffers
tile_h_tree_first,tile,13_eco,0.090,0.000,0.023,115,0,,tile_repair_buffers
tile_h_tree_delay_cells,tile,13_eco,0.093,0.000,0.015,94,0,,tile_repair_buffers
tile_h_tree_margins,tile,13_eco,0.104,0.000,0.014,,0,,tile_repair_buffers
tile_h_tree_eco4,tile,13_eco,0.104,0.000,0.013,,0,6045,tile_repair_buffers
tile_h_tree,tile,13_eco,0.044,0.000,0.013,101,0,,tile_clock_plan
tile_wire_m4,tile,13_eco,0.073,0.000,0.013,102,0,,tile_repair_buffers
record_1_1,lane,13_eco,0.115,0.000,0.0095,0,0,5106,release_1_1
record_1_1,tile,13_eco,0.055,0.000,0.007,0,0,6094,release_1_1
record_1_2,tile,eco,0.055,0.000,0.007,0,0,6096,eco_1_2
release_1_2,lane,13_eco,0.115,0.000,0.0095,0,0,5106,release_1_2
release_1_2,tile,eco,0.055,0.000,0.007,0,0,6096,release_1_2
release_1_2_tile_release,tile,eco,0.055,0.000,0.007,0,0,6096,release_1_2
eco_1_3_dev,tile,eco,0.055,0.000,0.007,,,,eco_1_3
eco_1_3_regression_rtl,tile,rtl,,,,,,,eco_1_3
eco_1_3_regression_gate,tile,eco,,,,,,,eco_1_3
eco_1_3_record,tile,eco,0.055,0.000,0.007,0,0,6097,eco_1_3
eco_1_3_lane,lane,13_eco,0.115,0.000,0.0095,0,0,5106,eco_1_3
eco_1_3_power_record,tile,eco,,,,,,,eco_1_3
eco_1_3_checks,tile,eco,0.052,0.000,0.0049,,,,eco_1_3
eco_1_3_power_par,tile,eco,,,,,,,eco_1_3
eco_1_3_handoff_par,tile,eco,,,,,,,eco_1_3
release_1_3,lane,13_eco,0.115,0.000,0.0095,0,0,5106,release_1_3
release_1_3,tile,eco,0.055,0.000,0.007,0,0,6096,release_1_3
throughput_1_4,tile,rtl,,,,,,,throughput_1_4
cases_1_4,tile,rtl,,,,,,,throughput_1_4
record_1_4,lane,13_eco,0.094,0.000,0.0044,0,0,5489,record_1_4
record_1_4,tile,13_eco,0.061,0.000,0.0105,0,0,6178,record_1_4
flat_1_4,tile,flat,0.061,0.000,0.010,,,,record_1_4
targets_1_4,tile,13_eco,,,,,,,record_1_4
release_1_4,lane,13_eco,0.094,0.000,0.0044,0,0,5489,release_1_4
release_1_4,tile,13_eco,0.061,0.000,0.0105,0,0,6178,release_1_4
base_1_4,tile,13_eco,0.061,,0.0105,,,,targets_1_4_1
eco_aim_4,tile,13_eco,0.061,,0.0054,,,,targets_1_4_1
aim_all,tile,13_eco,0.070,,-0.0076,,,,targets_1_4_1
aim_all_recover,tile,13_eco,0.109,,0.0001,,,,targets_1_4_1
eco_aim_recover,tile,13_eco,0.055,,0.0052,,,,targets_1_4_1
gate_aim_4,tile,13_eco,0.092,,-0.0004,,,,targets_1_4_1
gate_aim_10,tile,13_eco,0.041,,0.0048,,,,targets_1_4_1
record_1_4_1,lane,13_eco,0.094,0.000,0.0044,0,0,5489,record_1_4_1
record_1_4_1,tile,13_eco,0.041,0.000,0.0048,0,0,5994,record_1_4_1
release_1_4_1,lane,13_eco,0.094,0.000,0.0044,0,0,5489,release_1_4_1
release_1_4_1,tile,13_eco,0.041,0.000,0.0048,0,0,5994,release_1_4_1

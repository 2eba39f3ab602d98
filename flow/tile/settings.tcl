# Tile flow settings

# Floorplan
# The spine height and the channel width are derived in the floorplan
# document. Lane columns step by whole multiples of 0.432 um, where the site
# and M5 track grids meet.
set site asap7sc7p5t
set lane_master trsv_lane
set lane_count 8
set channel_width 10.0
set spine_height 95.04
set row_halo 1.0
set column_step 0.432

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# Power grid
set rail_width 0.018
set m5_strap_width 0.216
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 16.2
set m7_strap_width 0.544
set m7_strap_pitch 5.4
set mesh_width 1.6
set mesh_pitch 5.4
set supply_pin_layer M9
set lane_supply_layer M6

# Pins
set pin_layers {M4 M6}
set pin_length 0.48
set pin_track_step 2

# Scan
# The lanes' chains 0 to 31 pass straight to the tile ports.
set core_chains {32 33 34}
set axi_chains {35}

# The registers at the ends of the lanes' chains stay plain flops, so that
# they shift the lanes' data in both modes and join no chain of the top.
set chain_end_registers {lane_scan_in* scan_out_q*}

# Placement
set place_density 0.6
set cell_padding 1

# Static drop
# Bumps on a 50 um array with VDD and VSS interleaved, as the integration
# notes assume. Sign-off solves the drop at the typical corner's 0.7 V with
# each lane drawing its own run's power, which includes 16 mW of SRAMs. Until
# that run exists, a lane is charged 40 mW.
set bump_pitch 50.0
set bump_size 16.0
set lane_power_w 0.040
set drop_supply 0.7
set drop_limit_pct 1.5

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Clock tree
# An H-tree along the middle of the spine on M6 brings the clock to a tap buffer at each lane
# column, each tap at the end of the same wire and buffers, and the trees below the taps are
# estimated on M5. Clock cells are LVT for a short insertion delay. The skew limit binds the tree
# builder, which would otherwise spend skew on timing.
set clock_root_x 3.0
set clock_root_master BUFx16f_ASAP7_75t_L
set clock_trunk_master BUFx16f_ASAP7_75t_L
set clock_tap_master BUFx16f_ASAP7_75t_L
set clock_trunk_layer M6
set clock_leaf_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 32
set clock_buffer_distance 100
set clock_max_skew 30.0

# clk_axi
# A chain of small buffers at the clk_axi pin brings its registers to the mean arrival of clk's,
# so that paths between the two clocks need no hold padding for the difference of the trees.
set clock_axi_delay_master BUFx2_ASAP7_75t_L
set clock_axi_delay_most 40

# Clock checks
# Port registers stay within 5% of the period or 30 ps of the mean arrival of
# all the top's registers at every corner.
set port_skew_share 0.05
set port_skew_least 30.0
set clock_slew_limit 60.0

# Repair after the clock tree
# Before routing, hold is repaired only where it is missed by more than 1 ps, since the routed
# layout's ECO repairs it on extracted wires. Padding near misses on estimates took 2,500 buffers.
set setup_margin 10.0
set hold_margin -1.0
set hold_buffer_percent 30

# Hold repair may take the delay cells, which give two to three times a small buffer's delay in the
# same area. They are barred everywhere else with the other small cells.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Global routing
# The clock leaves M2 and M3 to the cells' pins. The adjustment keeps a
# quarter of every layer's tracks back for detailed routing.
set clock_min_routing_layer M4
set route_adjustment 0.25

# Fill
# The wide decap cells keep the count of fill cells in the empty spine down.
set filler_masters {DECAPx10_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Timing ECO on the routed layout
# Hold is repaired to 10 ps on the flow's extraction, and each end that misses it is padded to that
# margin and no further. The router's own options for that aim come from its hook, and
# eco_hold_options stays empty without it. At the fast corner sign-off read an input port's path
# 5.4 ps worse than this timer, since it takes another reference register for the ports' mean
# clock arrival and derates the cells; with a margin of 4 ps that path missed hold by 0.4 ps.
set eco_setup_margin 10
set eco_hold_margin 10
set eco_hold_options {}

# Lane output nets that the ECO stage splits with a buffer, in ps of resistance times capacitance
# on its own extraction. On release 1.4's first routed tile sign-off's slew passed 320 ps on nets of
# 237 to 298 ps, and the 25 nets over 150 ps are split.
set eco_lane_rc_ps 150.0
set eco_lane_buffer BUFx4_ASAP7_75t_R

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

# Placement
set place_density 0.6
set cell_padding 1

# Static drop
# Bumps on a 50 um array with VDD and VSS interleaved, as the integration
# notes assume, and each lane drawing its assumed power until its own run
# measures it. M8 and M9 take the resistance that sign-off gives them.
set bump_pitch 50.0
set bump_size 16.0
set lane_power_w 0.030
set mesh_resistance 0.01
set slow_supply 0.63
set drop_limit_pct 1.5

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Lane flow settings

# Floorplan
# The core is 312 rows deep, just over the 84 um of a b/1/d bank, with 2.16 um margins that keep
# every macro edge on both the row grid and the M4 track grid. Its width, 3584 sites, is that of
# 53% utilization at the first synthesis, in whole steps of 0.432 um.
set core_rows 312
set core_sites 3584
set core_margin 2.16
set core_utilization 0.53
set site asap7sc7p5t

# Macros
set bank_master fakeram_256x128
set xstore_master fakeram_256x64
set macro_halo 1.08
set macro_channel 4.32

# Pins
set pin_layer M5
set pin_length 0.48
set pin_gap 1.08

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 6.48
set m6_strap_width 0.288
set m6_strap_pitch 8.64
set supply_pin_layer M6
set supply_pin_piece 5.4

# Scan
set scan_chains 4
set scan_enable_fanout 64

# Placement
set place_density 0.55
set port_buffer BUFx4_ASAP7_75t_R

# Clock tree
# Skew is bounded so that the port registers stay within 30 ps of their mean arrival.
set sram_clock_pin clk
set scan_flop_pattern SDFH*
set clock_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 50
set clock_sram_buffer BUFx8_ASAP7_75t_L
set clock_pin_slew_limit 60
set clock_port_spread 30

# Timing repair
set setup_margin 10
set hold_margin 10
set hold_buffer_percent 20

# Routing
set min_routing_layer M2
set max_routing_layer M6
set clock_min_routing_layer M4
set route_adjustment 0.25

# Fill
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Timing ECO on the routed layout
set eco_setup_margin 10
set eco_hold_margin 5

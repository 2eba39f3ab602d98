# Tile power grid

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps in the spine, M7 to M9 over the whole tile
# pdngen trims the M5 and M6 straps at the lanes' obstructions, so they stay
# in the spine and the channels. Each strap set holds one VDD and one VSS
# strap, spaced half a pitch apart.
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
foreach {layer width pitch} [list \
    M5 $m5_strap_width $m5_strap_pitch \
    M6 $m6_strap_width $m6_strap_pitch \
    M7 $m7_strap_width $m7_strap_pitch \
    M8 $mesh_width $mesh_pitch \
    M9 $mesh_width $mesh_pitch] {
  add_pdn_stripe -grid tile -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] -offset [expr {$pitch / 4}]
}

# Connect the layers
# Default via arrays break the V6 and V8 spacing rules, so both get a cut
# pitch of their own.
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# Drop the M7 straps onto the lanes' M6 supply pins
define_pdn_grid -name lanes -macro -voltage_domains CORE -cells $lane_master -halo $row_halo
add_pdn_connect -grid lanes -layers [list $lane_supply_layer M7] -cut_pitch 0.08

pdngen

# Stop on a supply that is not joined
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

source $::env(FLOW_DIR)/common/save.tcl

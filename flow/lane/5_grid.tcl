# Lane power grid

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps
# Each strap set holds one VDD and one VSS strap, spaced half a pitch apart.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch \
  -spacing [expr {$m6_strap_pitch / 2 - $m6_strap_width}] -offset [expr {$m6_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Drop the M5 straps onto the SRAMs' M4 supply pins
define_pdn_grid -name sram -macro -voltage_domains CORE -cells [list $bank_master $xstore_master] -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Cut each M6 supply pin into pieces of about the tile's M7 pitch
# A drop analysis charges a block's current at the middle of each of its pin
# shapes. With one shape a strap, the tile would take each strap's current
# through the one M7 strap above the lane's middle; pieces spread it along the
# strap, as the lane draws it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid_step [[ord::get_db_tech] getManufacturingGrid]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  set count 0
  foreach shape $shapes {
    lassign $shape layer x_min y_min x_max y_max
    set pieces [expr {max(1, int(round(($x_max - $x_min) / ($supply_pin_piece * $dbu))))}]
    set pin [odb::dbBPin_create $bterm]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set left [expr {$x_min + ($x_max - $x_min) * $piece / $pieces / $grid_step * $grid_step}]
      set right [expr {$piece == $pieces - 1 ? $x_max : $x_min + ($x_max - $x_min) * ($piece + 1) / $pieces / $grid_step * $grid_step}]
      odb::dbBox_create $pin $layer $left $y_min $right $y_max
      incr count
    }
    $pin setPlacementStatus FIRM
  }
  puts "grid: $net_name pins in $count pieces on [llength $shapes] straps"
}

# Stop on a supply that is not joined
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

source $::env(FLOW_DIR)/common/save.tcl

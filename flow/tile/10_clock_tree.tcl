# Tile clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on the layers they will take
set_wire_rc -clock -layer $clock_leaf_layer

# Find the lane columns and the spine's middle
set rows [$block getRows]
set spine_bottom [expr {[tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]] / double($dbu)}]
set spine_top [expr {[tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]] / double($dbu)}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index
  set box [[$inst findITerm clk] getBBox]
  dict set columns [expr {$index % 4}] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
puts "clock tree: lane columns at x [join [lmap column [lsort -integer [dict keys $columns]] {format %.1f [dict get $columns $column]}] {, }] um"

# Sort the sinks on clk into the lane columns
# A port register goes to the tap of port_column, wherever it stands. That tap lies nearest the
# mean arrival of the top's registers, from which the port budgets count.
proc nearest_column {x} {
  set best ""
  dict for {column center} $::columns {
    if {$best eq "" || abs($x - $center) < abs($x - [dict get $::columns $best])} {
      set best $column
    }
  }
  return $best
}
set port_cells [port_register_cells]
set clock_net [$block findNet clk]
set taps {}
set port_sinks 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[dict exists $port_cells [string map {\\ {}} [$inst getName]]]} {
    dict lappend taps $port_column $iterm
    incr port_sinks
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  dict lappend taps [nearest_column $x] $iterm
}
puts "clock tree: $port_sinks port register sinks go to column $port_column"
foreach column [lsort -integer [dict keys $taps]] {
  puts "clock tree: [llength [dict get $taps $column]] sinks at column $column"
}

# Place one clock buffer on a new net of its own
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}
proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Build the root at the clk pin
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root [clock_buffer clk_root $clock_root_master $clock_root_x $pin_y $clock_net]

# Build the trunk with a tap at each lane column
# The trunk buffers stand in the middle of the spine on the x of the lanes' clk pins, so every
# tap lies beside the pins of its two lanes.
set trunk_input $root
set trunk_nets {}
set clock_nets {}
foreach column [lsort -integer [dict keys $columns]] {
  set x [dict get $columns $column]
  set trunk [clock_buffer clk_trunk_$column $clock_trunk_master $x $spine_middle $trunk_input]
  set tap [clock_buffer clk_tap_$column $clock_trunk_master [expr {$x + 2}] $spine_middle $trunk]
  move_sinks [dict get $taps $column] $tap
  lappend trunk_nets $trunk
  lappend clock_nets $tap
  set trunk_input $trunk
}
lappend trunk_nets $root

# Route the trunk on M6 at double width and spacing
create_ndr -name clock_trunk -width [list $clock_trunk_layer *2] -spacing [list $clock_trunk_layer *2]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
run_hook tile_clock_trunk

# Build the trees behind the clock gates first
# Built in the same call as the taps above them, the gated registers came about 100 ps after the
# others. Built first, their delay is known when the taps are balanced.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gated_nets [[$inst findITerm GCLK] getNet]
}
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -buf_list $clock_buffers \
  -root_buf $clock_root_master -sink_clustering_size $clock_cluster_size \
  -distance_between_buffers $clock_buffer_distance

# Build the taps and clk_axi
lappend clock_nets [$block findNet clk_axi]
clock_tree_synthesis -clk_nets [lmap net $clock_nets {$net getName}] -buf_list $clock_buffers \
  -root_buf $clock_root_master -sink_clustering_size $clock_cluster_size \
  -distance_between_buffers $clock_buffer_distance
set_propagated_clock [all_clocks]
detailed_placement

# Read the constraints again, so that the port budgets count from the mean arrival
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_leaf_layer
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
run_hook tile_repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
source [file join [file dirname [info script]] clock_check.tcl]

source $::env(FLOW_DIR)/common/save.tcl

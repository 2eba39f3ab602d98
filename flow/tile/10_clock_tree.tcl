# Tile clock tree

source [file join [file dirname [info script]] settings.tcl]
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
# Every tap ends the same length of trunk, so each sink, port registers among them, goes to the tap
# of the nearest column.
proc nearest_column {x} {
  set best ""
  dict for {column center} $::columns {
    if {$best eq "" || abs($x - $center) < abs($x - [dict get $::columns $best])} {
      set best $column
    }
  }
  return $best
}
set clock_net [$block findNet clk]
set taps {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  dict lappend taps [nearest_column $x] $iterm
}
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

# Build the H-tree along the spine
# The root beside the clk pin drives the trunk to the middle of the four columns through one
# repeater. There the trunk splits into a west and an east arm of equal length, and each arm's
# buffer, midway between its two columns, splits again into two equal legs to the tap buffers on
# the x of the lanes' clk pins. Every tap thus ends the same wire and the same five buffers.
set xs [lmap column {0 1 2 3} {dict get $columns $column}]
set middle_x [expr {([lindex $xs 0] + [lindex $xs 3]) / 2}]
set west_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
set east_x [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root [clock_buffer clk_root $clock_root_master $clock_root_x $pin_y $clock_net]
set repeater [clock_buffer clk_trunk_0 $clock_trunk_master [expr {($clock_root_x + $middle_x) / 2}] $spine_middle $root]
set middle [clock_buffer clk_trunk_middle $clock_trunk_master $middle_x $spine_middle $repeater]
set west [clock_buffer clk_trunk_west $clock_trunk_master $west_x $spine_middle $middle]
set east [clock_buffer clk_trunk_east $clock_trunk_master $east_x $spine_middle $middle]
set trunk_nets [list $root $repeater $middle $west $east]
set clock_nets {}
foreach column {0 1 2 3} {
  set arm [expr {$column < 2 ? $west : $east}]
  set tap [clock_buffer clk_tap_$column $clock_tap_master [lindex $xs $column] $spine_middle $arm]
  move_sinks [dict get $taps $column] $tap
  lappend clock_nets $tap
}
puts [format "clock tree: root at x %.1f, repeater at %.1f, split at %.1f, arms at %.1f and %.1f um, y %.1f um" \
  $clock_root_x [expr {($clock_root_x + $middle_x) / 2}] $middle_x $west_x $east_x $spine_middle]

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
  -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
detailed_placement

# Bring clk_axi's registers to the mean arrival of clk's
# Buffers go one by one between the clk_axi pin and its tree while each brings the larger of the
# two corners' offsets down. clk's latency holds more wire than the chain, so the offsets at the
# slow and the fast corner cannot both be zero.
set ::clock_tree_built 1
set_wire_rc -clock -layer $clock_leaf_layer
estimate_parasitics -placement
proc corner_means {clock} {
  set found [::clock_arrival::sinks $clock]
  return [list [::clock_arrival::mean [dict get $found slow]] [::clock_arrival::mean [dict get $found fast]]]
}
proc axi_offset {} {
  lassign [corner_means clk_axi] slow fast
  return [list [expr {$slow - $::clk_slow}] [expr {$fast - $::clk_fast}]]
}
proc worst_of {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}
lassign [corner_means clk] clk_slow clk_fast
set axi_box [[lindex [[$block findBTerm clk_axi] getBPins] 0] getBBox]
set axi_x [expr {[$axi_box xMax] / double($dbu) + 2}]
set axi_y [expr {([$axi_box yMin] + [$axi_box yMax]) / 2.0 / $dbu}]
set axi_net [$block findNet clk_axi]
set offsets [axi_offset]
set delays 0
while {$delays < $clock_axi_delay_most} {
  set loads [lmap iterm [$axi_net getITerms] {set iterm}]
  set name clk_axi_delay_$delays
  set delay [clock_buffer $name $clock_axi_delay_master [expr {$axi_x + $delays * 0.6}] $axi_y $axi_net]
  move_sinks $loads $delay
  estimate_parasitics -placement
  set next [axi_offset]
  if {[worst_of $next] >= [worst_of $offsets]} {
    move_sinks $loads $axi_net
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $delay
    estimate_parasitics -placement
    break
  }
  set offsets $next
  incr delays
}
puts [format "clock tree: %d buffers at clk_axi, its registers %+.1f ps from clk's at the slow corner, %+.1f ps at the fast" \
  $delays {*}$offsets]
detailed_placement

# Keep the trees as built
# Repair would otherwise resize the tree's cells and swap their threshold voltage, and move the
# registers' clock arrivals that the trees balance.
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_|clk_(root|trunk|tap|axi_delay))} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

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
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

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

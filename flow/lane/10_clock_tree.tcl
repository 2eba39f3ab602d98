# Lane clock tree

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]

# Take the SRAM clock pins off their nets
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers,
# so they are left out here and hung on the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $sram_clock_pin]
  set net [$iterm getNet]
  set peers {}
  foreach peer [$net getITerms] {
    if {[string match $scan_flop_pattern [[[$peer getInst] getMaster] getName]]} {
      lappend peers [$peer getInst]
    }
  }
  lappend sram_clocks $iterm $peers
  $iterm disconnect
  puts "clock tree: [$inst getName]/$sram_clock_pin off [$net getName], [llength $peers] registers share it"
}

# Build the tree
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# Hang each SRAM on the tree, at the level of its nearest register's leaf buffer
# The SRAM clock pin loads as much as half a leaf, so it gets a leaf buffer of its own beside that
# register's, fed from the same net, rather than a place on a leaf net.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach {iterm peers} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach peer $peers {
    set box [$peer getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $peer
    }
  }
  set leaf_buffer [[[[$nearest findITerm CLK] getNet] getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$db findMaster $clock_sram_buffer] clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set offset [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {[[$iterm getInst] getOrient] eq "MY"} {
    $buffer setLocation [expr {$x + $offset}] $y
  } else {
    $buffer setLocation [expr {$x - $offset - [[$buffer getMaster] getWidth]}] $y
  }
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s/%s on %s from %s, beside %s" [[$iterm getInst] getName] $sram_clock_pin \
    [$buffer getName] [$parent getName] [$leaf_buffer getName]]
  incr count
}
global_connect
detailed_placement

# Read the constraints again, so that the port budgets count from the mean arrival
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew
report_clock_min_period

# Repair setup, then hold at both corners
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
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
run_hook report

source $::env(FLOW_DIR)/common/save.tcl

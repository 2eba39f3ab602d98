# Tile timing ECO on the routed layout

set clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

set_propagated_clock [all_clocks]

# Time the routed layout on its own extraction, or on sign-off's parasitics where they are given
# Sign-off's parasitics serve only if sign-off read this very layout, since those of another name
# other nets; its report gives the checksum of the DEF that it read.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  set channel [open [file join [file dirname $spef_dir] report.json]]
  set report [read $channel]
  close $channel
  set layout [file rootname $::env(STAGE_IN)].def
  set checksum [lindex [exec sha256sum $layout] 0]
  if {[string first "\"$checksum\"" $report] < 0} {
    error "eco: the parasitics in $spef_dir are not those of $layout"
  }
  puts "eco: sign-off parasitics from $spef_dir"
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
} else {
  puts "eco: parasitics from extraction"
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Note every net's pins and their places, to find the nets that the repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set before [net_pins $block]

# Repair hold, then setup, with the fillers out of the rows
remove_fillers
global_route -start_incremental

# Split the long wires that lane outputs drive
# This timer takes the slew at a lane output's loads from the lane view's table at the net's
# capacitance and adds nothing for the wire's resistance, where sign-off's timer does. On release
# 1.4's first routed tile three result nets of lane 2, about 6.7 kohm and 44 fF each, read 183 ps
# here and up to 354 ps at sign-off, against the 320 ps limit. Each net that a lane output drives
# and whose resistance times capacitance exceeds eco_lane_rc_ps gets a buffer halfway between the
# pin and its loads, which leaves each half about a quarter of the product.
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads] || [[[$driver getInst] getMaster] getName] ne $lane_master} continue
  set rc_ps [expr {[$net getTotalResistance] * [$net getTotalCapacitance] * 1e-3}]
  if {$rc_ps <= $eco_lane_rc_ps} continue
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    error "eco: no place for the lane pin on [$net getName]"
  }
  set load_x 0.0
  set load_y 0.0
  foreach load $loads {
    lassign [$load getAvgXY] found lx ly
    if {!$found} {
      error "eco: no place for a load pin on [$net getName]"
    }
    set load_x [expr {$load_x + $lx}]
    set load_y [expr {$load_y + $ly}]
  }
  set middle [list [expr {($x + $load_x / [llength $loads]) / 2.0 / $dbu}] \
    [expr {($y + $load_y / [llength $loads]) / 2.0 / $dbu}]]
  puts [format "eco: split %s, %.0f ps of resistance times capacitance, buffer at %.1f %.1f" [$net getName] \
    $rc_ps {*}$middle]
  insert_buffer -net [$net getName] -buffer_cell $eco_lane_buffer -location $middle -buffer_name eco_lane_buffer \
    -net_name eco_lane_net
  incr split
}
puts "eco: $split lane output nets split"
unset_dont_use $hold_cells
run_hook tile_eco_hold
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
set_dont_use $hold_cells
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved, and route those nets again
set after [net_pins $block]
set rerouted 0
dict for {name places} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
run_hook finish_route

# Fill the rows again
filler_placement $filler_masters
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
source $::env(FLOW_DIR)/common/save.tcl

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
source [file join [file dirname [info script]] clock_check.tcl]

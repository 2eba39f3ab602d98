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
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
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

# Tile detailed routing and fill

set clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

set_propagated_clock [all_clocks]

# Fill every gap in the spine rows before routing, leaving the taps where they stand
# The spine is mostly empty, so decap cells take the wide gaps. Placed ahead of the route, their
# metal is routed around.
filler_placement $filler_masters
global_connect
check_placement -verbose

# Route
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
run_hook finish_route

# Save before extraction, which drops the router's patches
source $::env(FLOW_DIR)/common/save.tcl

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -digits 1 -format full_clock_expanded
source [file join [file dirname [info script]] clock_check.tcl]

# Lane detailed routing and fill

set clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Route
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
run_hook finish_route

# Fill every gap in the rows, leaving the taps where they stand
filler_placement $filler_masters
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
source $::env(FLOW_DIR)/common/save.tcl

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1

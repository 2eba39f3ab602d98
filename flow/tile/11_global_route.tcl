# Tile global routing

set clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

set_propagated_clock [all_clocks]

# Route the spine's signals on M2 to M7 and its clock from M4 up
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -verbose

# Report timing on the routes before repair
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global-route parasitics, then route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion.rpt
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -digits 1 -format full_clock_expanded
source [file join [file dirname [info script]] clock_check.tcl]
run_hook report

source $::env(FLOW_DIR)/common/save.tcl

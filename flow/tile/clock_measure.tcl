# Tile: clock figures of a routed stage

# Opens a routed stage, extracts it as the flow does and runs the clock checks, so that a layout
# built before a check was added is measured the same way as a new one.
set clock_tree_built 1
source [file join $::env(FLOW_DIR) tile settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source [file join $::env(FLOW_DIR) tile clock_check.tcl]

# Tile netlist and constraints

set clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl
set_propagated_clock [all_clocks]

# Write the routed netlist without fill and taps, and the constraints as the layout is timed
write_verilog -remove_cells [concat $filler_masters $tap_master] $::env(FINAL_DIR)/$::env(TOP).v
write_sdc -no_timestamp $::env(FINAL_DIR)/$::env(TOP).sdc
puts "final: wrote $::env(FINAL_DIR)/$::env(TOP).v and .sdc"

# Extract the routed wires for flat timing
# The platform has one set of extraction rules, so one file serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FINAL_DIR)/$::env(TOP).spef
puts "final: wrote $::env(FINAL_DIR)/$::env(TOP).spef"

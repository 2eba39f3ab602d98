# Lane hand-off views

set clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_THREADS)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# Load one corner only, so that each view keeps its own clock to output
read_db $::env(STAGE_IN)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# Read the constraints without driving cells, which would count into every arc
# scan_en is left free, as in the flow, so that the scan ports keep their arcs.
read_sdc $::env(VIEW_SDC)
unset_case_analysis [get_ports scan_en]

# Extract the routed wires and keep them for this corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/trsv_lane_$corner.spef
read_spef $views/trsv_lane_$corner.spef
report_worst_slack -max
report_worst_slack -min
report_clock_latency

# Write the timing view of this corner
write_timing_model -library_name trsv_lane_$corner -cell_name trsv_lane $views/trsv_lane_$corner.lib

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/trsv_lane.lef
  write_verilog -remove_cells [list $tap_master {*}$filler_masters] $views/trsv_lane.v
}
puts "views: $corner written to $views"

# Tile repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl
run_hook detail_place

# Count scan_en's eight cycles in clk
# The common constraints count them in the capture clock, which for the
# clk_axi registers puts the hold check seven cycles of clk late. scan_en
# is launched on clk, so the tile counts them there.
unset_path_exceptions -from [get_ports scan_en]
set_multicycle_path -setup -start 8 -from [get_ports scan_en]
set_multicycle_path -hold -start 7 -from [get_ports scan_en]

# Buffer the ports and repair slew, load and fanout, the scan enable's tree among them
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair setup on the placed wires, then legalize again
estimate_parasitics -placement
run_hook tile_repair
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -format end -group_path_count 40
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $::env(FLOW_DIR)/common/save.tcl

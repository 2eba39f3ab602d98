# Tile repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl
run_hook detail_place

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

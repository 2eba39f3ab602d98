# Tile global placement

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl
run_hook global_place
run_hook tile_noise

# Pull each unit toward the pins that it serves
# The spine is mostly wire and its rows are a few percent full. A density
# near that of a normal block keeps stations and port registers in clusters
# where their wires meet, instead of spread thin over the spine.
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

source $::env(FLOW_DIR)/common/save.tcl

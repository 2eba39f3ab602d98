# Tile global placement

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl
run_hook global_place

# Count scan_en's eight cycles in clk
# The common constraints count them in the capture clock, which for the
# clk_axi registers puts the hold check seven cycles of clk late. scan_en
# is launched on clk, so the tile counts them there.
unset_path_exceptions -from [get_ports scan_en]
set_multicycle_path -setup -start 8 -from [get_ports scan_en]
set_multicycle_path -hold -start 7 -from [get_ports scan_en]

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

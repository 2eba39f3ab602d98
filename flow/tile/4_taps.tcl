# Tile tap cells

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

# Put taps and end caps in the spine rows
# The rows already keep clear of the lanes, so no halo cuts them further.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x 0 -halo_width_y 0

source $::env(FLOW_DIR)/common/save.tcl

# Lane tap cells

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

# Cut the rows around the macros and put taps and end caps in what is left
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/common/save.tcl

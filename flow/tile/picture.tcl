# Tile picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show lanes, cells and pins, without the supply mesh that covers them
# A routed picture shows the clock nets alone, so that the trunk and the
# taps stand out from the spine's signal wires.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false}]
if {[info exists ::env(PICTURE_ROUTED)]} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Reset false}
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)

# ECO picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the west end of the spine around the new cells
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false}]
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)

# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and the supply straps, without rows, tracks and the M1 and M2 rails
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Rows/* false} -display_option {Tracks/* false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(PICTURE_PNG)

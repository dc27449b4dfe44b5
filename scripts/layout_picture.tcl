# Small picture of a placed layout: openroad -exit layout_picture.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, regions and pins; the grid's straps would hide the cells
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)

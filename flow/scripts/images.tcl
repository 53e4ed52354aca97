read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set stem [file normalize $::env(IMAGE_STEM)]

# POWER GRID
save_image -width 1600 ${stem}_grid.png

# PLACEMENT
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  ${stem}_placement.png

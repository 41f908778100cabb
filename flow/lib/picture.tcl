read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply grid would hide the cells
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} $::env(PICTURE_FILE)

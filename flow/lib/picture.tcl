read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply grid would hide the cells
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} $::env(PICTURE_FILE)

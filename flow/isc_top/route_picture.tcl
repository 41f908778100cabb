read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the clock's wires over the cells and macros; signal and supply wires would cover them
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Layers/M1 false} $::env(PICTURE_FILE)

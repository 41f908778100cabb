read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros only: the power mesh would cover them, and cells are drawn only at a fine resolution
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend hidden -display_option [list Layers/[$layer getName] false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$hidden $::env(PICTURE_FILE)

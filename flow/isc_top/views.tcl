foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# one corner a session, so that each view keeps its own clock-to-output; its clock tree paths give the chip's clock
# distribution the engine's insertion delay at that corner
if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
}
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

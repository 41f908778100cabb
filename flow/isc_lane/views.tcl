foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the views serve shift mode too, so scan_en is freed from the functional case analysis and keeps its arcs
unset_case_analysis [get_ports scan_en]

if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
}
# the top places the lane upright and mirrored, which the abstract must allow
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  set file [open $::env(VIEW_LEF)]
  set text [read $file]
  close $file
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file [regsub -line {^(\s*SIZE .*;)$} $text "\\1\n  SYMMETRY X Y ;"]
  close $file
}

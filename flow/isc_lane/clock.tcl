source $::env(FLOW_DIR)/setup.tcl

estimate_parasitics -placement
set clusters {}
if {[info exists ::env(CTS_CLUSTER_SIZE)]} {
  lappend clusters -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
if {[info exists ::env(CTS_LEAF_BUF)]} {
  lappend clusters -sink_clustering_buffer $::env(CTS_LEAF_BUF)
}
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$clusters

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
if {[info exists ::env(VT_SWAP_TO)]} {
  source $::env(FLOW_LIB)/vt_swap.tcl
  vt_swap_repair $::env(VT_SWAP_TO) $::env(KIT_DONT_USE) $::env(VT_SWAP_MARGIN) $::env(VT_SWAP_GAIN) \
    $::env(VT_SWAP_ROUNDS)
}
if {![info exists ::env(HOLD_MISSED_ONLY)]} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
} else {
  set hold_margin $::env(HOLD_MARGIN)
  source $::env(HOLD_REPAIR_TCL)
}
detailed_placement
check_placement -verbose
check_supply_pins

estimate_parasitics -placement
report_stage 4_cts
report_cell_counts $::env(REPORTS_DIR)/4_cts.cells.rpt
write_stage 4_cts {def verilog}

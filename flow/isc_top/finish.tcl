source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/tree.tcl

# fillers close every row, so that wells, implants and rails run through
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supply_pins

set markers [count_drc $::env(REPORTS_DIR)/6_final.drc.rpt]
puts "router markers: $markers"
if {$markers > 0} {
  error "the final layout has $markers router markers, see $::env(REPORTS_DIR)/6_final.drc.rpt"
}
write_stage 6_final {def verilog}

read_extracted $::env(RESULTS_DIR)/6_final.spef
report_stage 6_final
report_cell_counts $::env(REPORTS_DIR)/6_final.cells.rpt
report_clock_skew > $::env(REPORTS_DIR)/6_final.skew.rpt
unset_timing_derate
report_tree_arrivals $::env(REPORTS_DIR)/6_final.tree.rpt

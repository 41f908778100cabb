source $::env(FLOW_DIR)/setup.tcl

# timing and electrical repair on extracted wires; the router's own step routes and extracts again each round
source $::env(ROUTED_REPAIR_TCL)
check_placement -verbose
check_supply_pins

set markers [count_drc $::env(REPORTS_DIR)/5_3_repair.drc.rpt]
puts "router markers: $markers"
if {$markers > 0} {
  write_db $::env(RESULTS_DIR)/5_3_repair_failed.odb
  error "repair left $markers router markers, see $::env(REPORTS_DIR)/5_3_repair.drc.rpt"
}
write_stage 5_3_repair {}

read_extracted $::env(RESULTS_DIR)/5_3_repair.spef
report_stage 5_3_repair
report_cell_counts $::env(REPORTS_DIR)/5_3_repair.cells.rpt

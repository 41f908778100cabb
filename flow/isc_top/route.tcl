source $::env(FLOW_DIR)/setup.tcl

detailed_route -output_drc $::env(REPORTS_DIR)/5_3_route.drt.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
set markers [count_drc $::env(REPORTS_DIR)/5_3_route.drc.rpt]
puts "router markers: $markers"
if {$markers > 0} {
  write_db $::env(RESULTS_DIR)/5_3_route_failed.odb
  error "detailed route left $markers markers, see $::env(REPORTS_DIR)/5_3_route.drc.rpt"
}
read_extracted $::env(RESULTS_DIR)/5_3_route_unrepaired.spef
report_stage 5_3_route_unrepaired

# timing and electrical repair on extracted wires; the router's own step routes and extracts again each round
source $::env(ROUTED_REPAIR_TCL)
check_placement -verbose
check_supply_pins
set markers [count_drc $::env(REPORTS_DIR)/5_3_route.drc.rpt]
puts "router markers: $markers"
if {$markers > 0} {
  write_db $::env(RESULTS_DIR)/5_3_route_failed.odb
  error "repair left $markers router markers, see $::env(REPORTS_DIR)/5_3_route.drc.rpt"
}
write_stage 5_3_route {}

read_extracted $::env(RESULTS_DIR)/5_3_route.spef
report_stage 5_3_route
report_cell_counts $::env(REPORTS_DIR)/5_3_route.cells.rpt

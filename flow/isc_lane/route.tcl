source $::env(FLOW_DIR)/setup.tcl

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route.drt.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
set markers [count_drc $::env(REPORTS_DIR)/5_2_route.drc.rpt]
puts "router markers: $markers"
if {$markers > 0} {
  write_db $::env(RESULTS_DIR)/5_2_route_failed.odb
  error "detailed route left $markers markers, see $::env(REPORTS_DIR)/5_2_route.drc.rpt"
}
write_stage 5_2_route {}

read_extracted $::env(RESULTS_DIR)/5_2_route.spef
report_stage 5_2_route

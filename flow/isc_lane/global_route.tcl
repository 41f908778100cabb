source $::env(FLOW_DIR)/setup.tcl

# global route; without -allow_congestion a route left with overflow stops the stage
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
if {![info exists ::env(HOLD_MISSED_ONLY)]} {
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
} else {
  set hold_margin $::env(ROUTE_HOLD_MARGIN)
  source $::env(HOLD_REPAIR_TCL)
}
detailed_placement
global_route -end_incremental
check_placement -verbose
check_supply_pins

estimate_parasitics -global_routing
report_stage 5_1_grt
report_cell_counts $::env(REPORTS_DIR)/5_1_grt.cells.rpt

# detailed routing starts only from a route that nearly meets timing
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < $::env(ROUTE_START_SLACK) || $hold < 0} {
  error [format "global route: setup %.1f ps, hold %.1f ps; detailed routing needs setup above %s ps and hold met" \
    $setup $hold $::env(ROUTE_START_SLACK)]
}
write_stage 5_1_grt {}

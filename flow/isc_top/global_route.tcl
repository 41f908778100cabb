source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/tree.tcl
source $::env(NET_LAYERS_TCL)

# the tree's wide nets keep to the upper layers
keep_net_layers $::env(CLOCK_TRUNK_LAYERS) [lmap net [clock_trunk_nets] {get_nets [$net getName]}]

# global route; without -allow_congestion a route left with overflow stops the stage
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS_DIR)/5_2_grt.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_2_grt_before_repair

# on the global routes, which foretell the extracted clock better than the placement did, the tree's delay cells
# come out and are chosen again, the banks are hung again and the lanes follow; then timing is repaired and the
# changed nets are routed again
global_route -start_incremental
source $::env(FLOW_DIR)/balance.tcl
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
set hold_margin $::env(ROUTE_HOLD_MARGIN)
source $::env(HOLD_REPAIR_TCL)
detailed_placement
global_route -end_incremental
check_placement -verbose
check_supply_pins

estimate_parasitics -global_routing
report_stage 5_2_grt
report_cell_counts $::env(REPORTS_DIR)/5_2_grt.cells.rpt
unset_timing_derate
report_tree_arrivals $::env(REPORTS_DIR)/5_2_grt.tree.rpt
read_sdc $::env(SDC_FILE)

# detailed routing starts only from a route that nearly meets timing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# the placement and incremental route after the repair can take an input port's hold below zero again, so the ends
# that miss are padded once more on the routes that this check reads
if {$hold < 0} {
  puts [format "global route: hold %.1f ps after the repair, padded again" $hold]
  global_route -start_incremental
  source $::env(HOLD_REPAIR_TCL)
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  estimate_parasitics -global_routing
  report_stage 5_2_grt_hold
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

if {$setup < $::env(ROUTE_START_SLACK) || $hold < 0} {
  error [format "global route: setup %.1f ps, hold %.1f ps; detailed routing needs setup above %s ps and hold met" \
    $setup $hold $::env(ROUTE_START_SLACK)]
}
write_stage 5_2_grt {}

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/tree.tcl
source $::env(FLOW_LIB)/eco.tcl

# each round edits the routed database on its extracted wires, inside an incremental global route, and routes and
# extracts it again, so that the next round sees what the last one did
read_extracted $::env(RESULTS_DIR)/5_4_eco_before.spef
report_stage 5_4_eco_before
set block [ord::get_db_block]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  global_route -start_incremental
  set record [record_net_pins]

  # cells that the edits leave alone stay where they are
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held [$inst getName]
    }
  }
  foreach script $::env(ECO_SCRIPTS) {
    puts "eco round $round: $script"
    source $script
  }
  global_connect
  detailed_placement
  foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  check_supply_pins

  # the touched nets lose their wires and are routed again around the others
  puts "eco round $round: [llength [unroute_changed_nets $record]] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco.drt.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1
  set markers [count_drc $::env(REPORTS_DIR)/5_4_eco.drc.rpt]
  puts "router markers: $markers"
  if {$markers > 0} {
    write_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
    error "the change left $markers router markers, see $::env(REPORTS_DIR)/5_4_eco.drc.rpt"
  }
  read_extracted $::env(RESULTS_DIR)/5_4_eco.spef
}
write_stage 5_4_eco {}

report_stage 5_4_eco
report_cell_counts $::env(REPORTS_DIR)/5_4_eco.cells.rpt
unset_timing_derate
report_tree_arrivals $::env(REPORTS_DIR)/5_4_eco.tree.rpt

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/eco.tcl

# a routed database is edited on its extracted wires, inside an incremental global route
set routed [is_routed]
if {$routed} {
  remove_fillers
  read_extracted $::env(RESULTS_DIR)/$::env(ECO_NAME)_before.spef
  report_stage $::env(ECO_NAME)_before
  global_route -start_incremental
  set record [record_net_pins]
}

# cells that the edit leaves alone stay where they are
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}

source $::env(ECO_SCRIPT)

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

if {$routed} {
  # the touched nets lose their wires and are routed again around the others
  puts "eco: [llength [unroute_changed_nets $record]] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME).drt.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
  set markers [count_drc $::env(REPORTS_DIR)/$::env(ECO_NAME).drc.rpt]
  puts "router markers: $markers"
  if {$markers > 0} {
    write_db $::env(RESULTS_DIR)/$::env(ECO_NAME)_failed.odb
    error "the change left $markers router markers, see $::env(REPORTS_DIR)/$::env(ECO_NAME).drc.rpt"
  }
  write_stage $::env(ECO_NAME) {verilog}
  read_extracted $::env(RESULTS_DIR)/$::env(ECO_NAME).spef
} else {
  estimate_parasitics -placement
  write_stage $::env(ECO_NAME) {def verilog}
}
report_stage $::env(ECO_NAME)
report_cell_counts $::env(REPORTS_DIR)/$::env(ECO_NAME).cells.rpt

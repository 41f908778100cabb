source $::env(FLOW_DIR)/setup.tcl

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

estimate_parasitics -placement
report_stage $::env(ECO_NAME)
write_stage $::env(ECO_NAME) {def verilog}

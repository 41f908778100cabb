source $::env(FLOW_LIB)/cone_eco.tcl

# the changed registers take their cones from the revised netlist, and gates that fed only the old cones go
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set keep $::env(ECO_KEEP_MASTERS)
set before [dead_cells $keep]
source $::env(ECO_CONES)
place_new_cells $new_cells
set removed [remove_dead_cells $keep $before]
detailed_placement

# repair sizes and buffers only the new cones, so that the released cells keep their masters and places
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
source $::env(HOLD_REPAIR_TCL)
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}

set out [open $::env(REPORTS_DIR)/$::env(ECO_NAME).changes.tsv w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts $out "added\t$name\t[[$inst getMaster] getName]"
  }
}
foreach entry $removed {
  puts $out "removed\t[join $entry \t]"
}
close $out
puts "eco: [llength $new_cells] cells copied, [llength $removed] removed"

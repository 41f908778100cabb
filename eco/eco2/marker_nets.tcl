source [file join [file dirname [info script]] read_change.tcl]

# each rule check marker on a routed net's wire becomes a blockage about the marker for the next round, on the
# marker's layer, so that the router takes another way there; the held nets' wires lie under it and stay
proc marker_boxes {category touched margin} {
  set boxes {}
  foreach marker [$category getMarkers] {
    set routed 0
    foreach source [$marker getSources] {
      if {[string match *_p_odb__dbNet $source] && [$source getName] in $touched} {
        set routed 1
      }
    }
    set layer [$marker getTechLayer]
    if {!$routed || $layer eq "NULL"} continue
    set box [$marker getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
      [expr {[$box yMax] + $margin}]]
    lappend boxes [list [$layer getName] {*}$area]

    # a pin's access lies under a blockage of its own layer, so the cut below is blocked as well
    set below [$layer getLowerLayer]
    if {$below ne "NULL" && [$below getType] eq "CUT"} {
      lappend boxes [list [$below getName] {*}$area]
    }
  }
  foreach sub [$category getMarkerCategories] {
    lappend boxes {*}[marker_boxes $sub $touched $margin]
  }
  return $boxes
}

drt::check_drc -output_file $::env(REPORTS_DIR)/$::env(ECO_NAME).drc.rpt
set touched [split [string trim [read [open $::env(ECO_TOUCHED)]]] \n]
set boxes {}
foreach category [[ord::get_db_block] getMarkerCategories] {
  lappend boxes {*}[marker_boxes $category $touched 45]
}
set out [open $::env(ECO_MARKED) w]
foreach box [lsort -unique $boxes] {
  puts $out $box
}
close $out
puts "eco: [llength $boxes] markers on the routed nets"

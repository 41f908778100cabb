source [file join [file dirname [info script]] read_change.tcl]
set block [ord::get_db_block]

# every other net becomes special, with its wiring as fixed shapes, so that the router neither moves nor counts it
proc hold_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

set touched [split [string trim [read [open $::env(ECO_TOUCHED)]]] \n]

# nets left out of this session are held as well
if {[info exists ::env(ECO_UNROUTED)]} {
  set unrouted [split [string trim [read [open $::env(ECO_UNROUTED)]]] \n]
  set touched [lmap name $touched {expr {$name in $unrouted ? [continue] : $name}}]
}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} continue
  hold_wiring $net
  $net setSpecial
  incr held
}
# blockages keep new wires off the held layers; the router counts, but leaves, their overlaps with the held nets
set tech [[ord::get_db] getTech]
set stream [open $::env(ECO_BLOCKAGES)]
while {[gets $stream line] > 0} {
  lassign $line layer x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
close $stream
puts "eco: $held nets held, [llength $touched] to route"

# a net with wire above the top routing layer would be routed anew, so the router keeps every layer
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
lassign [split $::env(ECO_ROUTING_LAYERS) -] bottom top
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME).drt.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
write_def $::env(RESULTS_DIR)/$::env(ECO_NAME).def

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/tree.tcl
source $::env(CLOCK_TREES_TCL)
source $::env(NET_LAYERS_TCL)

set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# the banks' clock pins come off the net and are hung on the register tree once it is built, so that the
# tree builder does not give them a tree of their own; a bank whose clock is gated is hung by its gate's clock pin
set bank_pins {}
set bank_gates {}
foreach bank [banks_in_order] {
  set pin [bank_clock_pin $bank]
  if {[$pin getInst] ne $bank} {
    lappend bank_gates [$pin getInst]
  }
  $pin disconnect
  lappend bank_pins [list [$bank getName] $pin]
}

# the trunk follows the soft blockages that the floorplan left: along the south margin to the foot of the column,
# then up the gap between the south bank pairs to the die centre
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box dx] > [$box dy]} {
    set trunk_y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set trunk_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set port_x [lindex [clock_port_location] 0]
set step [ord::microns_to_dbu $::env(CLOCK_TRUNK_STEP)]
set points [trunk_points [list [list $port_x $trunk_y] [list $trunk_x $trunk_y] [list $trunk_x $centre_y]] $step]

# gated branches stay within a quadrant
if {$::env(CLOCK_SPLIT_GATES)} {
  set copies 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr copies [llength [split_gate $inst $centre_x $centre_y]]
    }
  }
  puts "clock gates: $copies copies"
}

# clock gates move to the middle of their registers; the lanes and quadrants then share out the loads of the
# port's net before the trunk takes it over
set loads [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
    lassign [pin_centre $iterm] x y
    dict set loads lane_[quadrant $x $y $centre_x $centre_y] $iterm
    continue
  }
  lassign [sink_centre $inst] x y
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setLocation $x $y
  }
  dict lappend loads [quadrant $x $y $centre_x $centre_y] $iterm
}

set index 0
set net $clock_net
foreach point [lrange $points 0 end-1] {
  set net [clock_buffer clock_trunk_$index $::env(CLOCK_TRUNK_BUFFER) $net $point]
  incr index
}
set root [clock_buffer clock_root $::env(CLOCK_TRUNK_BUFFER) $net [lindex $points end]]

# the H-tree: from the root across the pixel band to the middle of each bank pair's pin channel, then up and down
# the channels to the quadrant points at the height of the lanes' clock pins; each point feeds its lane and its
# quadrant's registers
set arm [ord::microns_to_dbu $::env(CLOCK_ARM)]
set reach [ord::microns_to_dbu $::env(CLOCK_REACH)]
set lane_step [ord::microns_to_dbu $::env(CLOCK_LANE_DRIVER_OFFSET)]
set taps {}
foreach side {W E} sign {-1 1} {
  set x [expr {$centre_x + $sign * $arm}]
  foreach row {N S} row_sign {1 -1} {
    set y [expr {$centre_y + $row_sign * $reach}]
    set quadrant $side$row
    set point [clock_buffer clock_point_$quadrant $::env(CLOCK_POINT_BUFFER) $root [list $x $y]]
    set lane_pin [dict get $loads lane_$quadrant]
    lassign [pin_centre $lane_pin] pin_x pin_y
    clock_buffer clock_lane_$quadrant $::env(CLOCK_LANE_BUFFER) $point \
      [list [expr {$pin_x - $sign * $lane_step}] $pin_y] [list $lane_pin]
    lappend taps [clock_buffer clock_tap_$quadrant $::env(CLOCK_TAP_BUFFER) $point [list $x $y] \
      [dict get $loads $quadrant]]
  }
}

# the trunk and H-tree keep their places and cells, and route wide on the upper layers
set tree_nets [clock_trunk_nets]
create_ndr -name clock_trunk -width $::env(CLOCK_TRUNK_WIDTH) -spacing $::env(CLOCK_TRUNK_SPACING)
foreach net $tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
keep_net_layers $::env(CLOCK_TRUNK_LAYERS) [lmap net $tree_nets {get_nets [$net getName]}]
detailed_placement
foreach inst [clock_tree_cells] {
  $inst setPlacementStatus FIRM
}

# the quadrants' register trees below the taps, gated branches included
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $bank_gates} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
# the gated branches first, so that the quadrant trees above them know their delay
estimate_parasitics -placement
foreach nets [list $gated [lmap net $taps {$net getName}]] {
  build_clock_trees $nets $::env(CTS_BUF_LIST) $::env(CTS_ROOT_BUF)
}

# balance, without derates: every gated branch, free leaf and bank is delayed to the latest of them
unset_timing_derate
estimate_parasitics -placement
set banks {}
foreach entry $bank_pins {
  lassign $entry bank pin
  lassign [pin_centre $pin] x y
  clock_buffer ${bank}_clock $::env(CLOCK_BANK_BUFFER) "" [list $x $y] [list $pin]
  lappend banks ${bank}_clock
}
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
lassign [balance_tree $taps $banks $tolerance $::env(CLOCK_PAD_CELLS)] target pads
puts [format "balance: branches to %.1f ps, %d delay cells" $target $pads]

# the lanes' registers meet the mean of the top's, by the lanes' own delay from their views
lassign [report_tree_arrivals] top_mean
incr pads [llength [balance_lanes $top_mean $tolerance $::env(CLOCK_PAD_CELLS)]]

# the tree's cells are legalized with the rest and stay as they are from here on
global_connect
detailed_placement
set clock_nets [clock_network_nets $clock_net]
set_dont_touch [lmap net $clock_nets {get_nets [$net getName]}]
foreach net $clock_nets {
  set driver [net_driver $net]
  if {$driver ne "" && ![string match ICG* [[$driver getMaster] getName]]} {
    set_dont_touch [get_cells [$driver getName]]
  }
}
estimate_parasitics -placement
report_tree_arrivals $::env(REPORTS_DIR)/5_1_cts.tree.rpt
puts "clock tree: [llength $clock_nets] nets"

# the chains follow the clock leaves, so that few hops need hold cells
puts "scan chains by leaf (flops/leaves): [scan_order_by_leaf $::env(LANE_SCAN_CHAINS) $::env(SCAN_OUT_PORT)]"

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency -include_internal_latency

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
source $::env(HOLD_REPAIR_TCL)
detailed_placement
check_placement -verbose
check_supply_pins

estimate_parasitics -placement
report_stage 5_1_cts
report_cell_counts $::env(REPORTS_DIR)/5_1_cts.cells.rpt
write_stage 5_1_cts {def verilog}

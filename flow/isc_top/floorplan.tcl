source $::env(FLOW_DIR)/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# outlines from the LEFs, in nanometres
set lane_master [$db findMaster $::env(LANE_MASTER)]
set bank_master [$db findMaster $::env(BANK_MASTER)]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]

# lanes, macros and pins land on the M4 tracks only at multiples of this step
set track_step 48
proc snap {value step} {
  return [expr {int(ceil($value / double($step))) * $step}]
}

# die: lanes in the corners around a central column of crossbar strips and two bank pairs
set edge [snap [ord::microns_to_dbu $::env(EDGE_MARGIN)] $track_step]
set strip [ord::microns_to_dbu $::env(CROSSBAR_STRIP)]
set channel [ord::microns_to_dbu $::env(BANK_CHANNEL)]
set pair_gap [ord::microns_to_dbu $::env(PAIR_GAP)]
set pair_width [expr {2 * $bank_width + $channel}]
set column_width [expr {2 * $strip + 2 * $pair_width + $pair_gap}]
set die_width [snap [expr {2 * $edge + 2 * $lane_width + $column_width}] [expr {2 * $site_width}]]

# the lane channel gives up the few nanometres that put the north lanes on the tracks
set lane_channel [ord::microns_to_dbu $::env(LANE_CHANNEL)]
set lane_channel [expr {$lane_channel - ($edge + $lane_height + $lane_channel) % $track_step}]
set die_height [expr {2 * $edge + 2 * $lane_height + $lane_channel}]
set margin [ord::microns_to_dbu $::env(CORE_MARGIN)]
set rows [expr {($die_height - 2 * $margin) / $row_height}]
set sites [expr {($die_width - 2 * $margin) / $site_width}]

puts [format "die: lanes %.3f x %.3f, banks %.3f x %.3f, column %.3f, lane channel %.3f -> %.3f x %.3f um (ratio %.3f)" \
  [um $lane_width] [um $lane_height] [um $bank_width] [um $bank_height] [um $column_width] [um $lane_channel] \
  [um $die_width] [um $die_height] [expr {max($die_width, $die_height) / double(min($die_width, $die_height))}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$margin + $sites * $site_width}]] \
    [um [expr {$margin + $rows * $row_height}]]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# scan flops take the place of the plain ones; the chains are stitched after global placement
puts "scan: [scan_swap_flops $::env(SCAN_ENABLE_PORT)] flops swapped"

# lanes: lane k is north for k < 2 and west for even k, in the orientation listed for it
set west $edge
set east [expr {$die_width - $edge - $lane_width}]
set south $edge
set north [expr {$die_height - $edge - $lane_height}]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend lanes [list $index [$inst getName]]
  }
}
if {[llength $lanes] != 4} {
  error "found [llength $lanes] instances of $::env(LANE_MASTER), not 4"
}
foreach entry [lsort -integer -index 0 $lanes] {
  lassign $entry index name
  set x [expr {$index % 2 ? $east : $west}]
  set y [expr {$index < 2 ? $north : $south}]
  place_macro -macro_name $name -orientation [lindex $::env(LANE_ORIENTATIONS) $index] -exact \
    -location [list [um $x] [um $y]]
  [$block findInst $name] setPlacementStatus FIRM
}

# banks: upright pairs, the west one mirrored so both pin edges face the pair's channel;
# banks 0 to 3 in the north row, 4 to 7 in the south row, each on a row boundary and its pins on the tracks
set middle [expr {$die_height / 2}]
set band [ord::microns_to_dbu $::env(PIXEL_BAND)]
proc bank_row {y step} {
  global margin row_height track_step
  set y [expr {$margin + ($y - $margin) / $row_height * $row_height}]
  while {$y % $track_step != 0} {
    incr y [expr {$step * $row_height}]
  }
  return $y
}
set north_row [bank_row [expr {$middle + $band / 2 + $row_height}] 1]
set south_row [bank_row [expr {$middle - $band / 2 - $bank_height}] -1]
set pairs_west [expr {($die_width - 2 * $pair_width - $pair_gap) / 2}]
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "bank [$inst getName] has no index"
  }
  set pair [expr {($index % 4) / 2}]
  set mirrored [expr {$index % 2 == 0}]
  set x [expr {$pairs_west + $pair * ($pair_width + $pair_gap) + ($mirrored ? 0 : $bank_width + $channel)}]
  set y [expr {$index < 4 ? $north_row : $south_row}]
  place_macro -macro_name [$inst getName] -orientation [expr {$mirrored ? "MY" : "R0"}] -exact \
    -location [list [um $x] [um $y]]
  $inst setPlacementStatus FIRM
  incr banks
}
if {$banks != 8} {
  error "found $banks instances of $::env(BANK_MASTER), not 8"
}

# room for the clock trunk, along the south margin from the corner pin to the column's foot and up the gap
# between the south pairs to the die centre: soft blockages keep the logic out and let the tree's buffers in
set trunk [ord::microns_to_dbu $::env(TRUNK_WIDTH)]
set centre_x [expr {$die_width / 2}]
set trunk_y [expr {$margin + ($edge - $margin - $trunk) / 2}]
foreach box [list [list $margin $trunk_y [expr {$centre_x + $trunk / 2}] [expr {$trunk_y + $trunk}]] \
    [list [expr {$centre_x - $trunk / 2}] $trunk_y [expr {$centre_x + $trunk / 2}] $middle]] {
  [odb::dbBlockage_create $block {*}$box] setSoft
}

# logic stays in the column: the lane channels carry only the pixel buses, and the margins around the lanes
# stay empty but for the south-west one, which carries the clock trunk
set channel_low [expr {$edge + $lane_height}]
set channel_high [expr {$channel_low + $lane_channel}]
set column_west [expr {$edge + $lane_width}]
set column_east [expr {$die_width - $column_west}]
set core_top [expr {$margin + $rows * $row_height}]
set core_right [expr {$margin + $sites * $site_width}]
foreach box [list \
    [list $margin $channel_low $column_west $channel_high] \
    [list $column_east $channel_low $core_right $channel_high] \
    [list $margin $south $west $core_top] \
    [list [expr {$east + $lane_width}] $south $core_right $core_top] \
    [list $margin [expr {$north + $lane_height}] $column_west $core_top] \
    [list $column_east [expr {$north + $lane_height}] $core_right $core_top] \
    [list $column_east $margin $core_right $south]] {
  cut_rows_in {*}$box
  odb::dbBlockage_create $block {*}$box
}

# a grade that drops into a released outline takes that release's pins as they are
if {[info exists ::env(PIN_FILE)]} {
  source $::env(FLOW_LIB)/pins.tcl
  place_pins_from $::env(PIN_FILE)
} else {
  # pins: pixels through the lane channels, state streams on the north edge over the column,
  # the clock at the south-west corner, reset and scan on the south edge's west half
  proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
          break
        }
      }
    }
    return $names
  }
  set clock_x [ord::microns_to_dbu $::env(CLOCK_PIN_OFFSET)]
  place_pin -pin_name $::env(CLOCK_PORT) -layer [lindex $::env(IO_PLACER_V) 0] -force_to_die_boundary \
    -location [list [um [expr {$edge + $clock_x}]] 0]
  set_io_pin_constraint -pin_names [port_names $::env(PINS_WEST)] \
    -region [format "left:%.3f-%.3f" [um $channel_low] [um $channel_high]]
  set_io_pin_constraint -pin_names [port_names $::env(PINS_EAST)] \
    -region [format "right:%.3f-%.3f" [um $channel_low] [um $channel_high]]
  set_io_pin_constraint -pin_names [port_names $::env(PINS_NORTH)] \
    -region [format "top:%.3f-%.3f" [um $column_west] [um $column_east]]
  set_io_pin_constraint -pin_names [port_names $::env(PINS_SOUTH)] \
    -region [format "bottom:%.3f-%.3f" [um [expr {$edge + 2 * $clock_x}]] [um $centre_x]]
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance_in_tracks -min_distance 1
}

# taps, with the rows cut around the lanes and banks
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

report_lane_reach $::env(LANE_BANK_REACH)
report_design_area
write_stage 2_floorplan {def}

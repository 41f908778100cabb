source $::env(FLOW_DIR)/setup.tcl

# outline from the area after synthesis
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set twin [$db findMaster SDFHx${size}_$suffix]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}
set growth [expr {1 + ($::env(TREE_GROWTH) + $::env(REPAIR_GROWTH)) / 100.0}]
set planned [expr {($cell_area + $scan_area) * $growth + $macro_area}]
set core_area [expr {$planned / ($::env(CORE_UTILIZATION) / 100.0)}]

# rows and sites, in nanometres
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set margin [ord::microns_to_dbu $::env(CORE_MARGIN)]
set area_dbu [expr {$core_area * $dbu * $dbu}]

# the die height keeps the M4 tracks (12 nm offset, 48 nm pitch) symmetric about the mid-line, with a track on it,
# so the pins stay on the top's tracks whether the lane is placed upright or mirrored
set rows [expr {int(sqrt($area_dbu * $::env(CORE_ASPECT_RATIO)) / $row_height)}]
while {($rows * $row_height + 2 * $margin - 24) % 96 != 0} {
  incr rows -1
}
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($area_dbu / $core_height / $site_width))}]

# a grade that drops into a released outline takes its core as rows and sites, and its utilization is then measured
if {[info exists ::env(CORE_ROWS)] && [info exists ::env(CORE_SITES)]} {
  puts [format "outline: the setting's core of %d rows and %d sites replaces the derived %d rows and %d sites" \
    $::env(CORE_ROWS) $::env(CORE_SITES) $rows $sites]
  set rows $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
  set core_height [expr {$rows * $row_height}]
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f um2 + scan %.1f um2, grown by %.0f%%, + macros %.1f um2 = %.1f um2 at %s%% -> core %.2f x %.2f um (%d rows), die %.3f x %.3f um" \
  $cell_area $scan_area [expr {($growth - 1) * 100}] $macro_area $planned $::env(CORE_UTILIZATION) \
  [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}] $rows \
  [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
  -core_area [list $::env(CORE_MARGIN) $::env(CORE_MARGIN) \
    [expr {($die_width - $margin) / double($dbu)}] [expr {($die_height - $margin) / double($dbu)}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# macros against the west edge, pins facing the logic, stacked about a height set in the settings
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
set macro_height [[[$block findInst [lindex $macros 0]] getMaster] getHeight]
set gap [ord::microns_to_dbu $::env(MACRO_GAP)]
set stack [expr {[llength $macros] * $macro_height + ([llength $macros] - 1) * $gap}]
set y [expr {$margin + int($::env(MACRO_STACK_CENTER) * $core_height) - $stack / 2}]

# each macro sits on a row boundary, and its M4 pins (60 nm above a 48 nm step) on the M4 tracks
foreach name $macros {
  while {($y - $margin) % $row_height != 0 || $y % 48 != 0} {
    incr y
  }
  place_macro -macro_name $name -orientation $::env(MACRO_ORIENTATION) -exact \
    -location [list $::env(CORE_MARGIN) [expr {$y / double($dbu)}]]
  [$block findInst $name] setPlacementStatus FIRM
  set y [expr {$y + $macro_height + $gap}]
}

# room for hold buffers in front of the macro pins: the placer keeps its logic out, repair may still place there
set halo_x [ord::microns_to_dbu $::env(MACRO_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_HALO_Y)]
set keepout [ord::microns_to_dbu $::env(MACRO_KEEPOUT)]
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMax] + $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x + $keepout}] [expr {[$box yMax] + $halo_y}]]
  $blockage setSoft
}

# a grade that drops into a released outline takes that release's pins as they are
if {[info exists ::env(PIN_FILE)]} {
  source $::env(FLOW_LIB)/pins.tcl
  place_pins_from $::env(PIN_FILE)
} else {
  # pins on the east edge: clock at the midpoint, data at the south end, reset and scan at the north end
  set data {}
  set test {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $::env(CLOCK_PORT) $name]} continue
    set matched 0
    foreach pattern $::env(PIN_DATA_PORTS) {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {$matched} {
      lappend data $name
    } else {
      lappend test $name
    }
  }
  set middle [expr {$die_height / 2}]
  set clear [ord::microns_to_dbu $::env(PIN_CLOCK_CLEARANCE)]
  place_pin -pin_name $::env(CLOCK_PORT) -layer $::env(IO_PLACER_H) -force_to_die_boundary \
    -location [list [expr {$die_width / double($dbu)}] [expr {$middle / double($dbu)}]]
  set_io_pin_constraint -pin_names $data -region [format "right:%.3f-%.3f" \
    [expr {$margin / double($dbu)}] [expr {($middle - $clear) / double($dbu)}]]
  set_io_pin_constraint -pin_names $test -region [format "right:%.3f-%.3f" \
    [expr {($middle + $clear) / double($dbu)}] [expr {($die_height - $margin) / double($dbu)}]]
  foreach pattern $::env(PIN_DATA_PORTS) {
    set_io_pin_constraint -group -pin_names [lsearch -all -inline -glob $data $pattern]
  }
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -exclude left:* -exclude top:* -exclude bottom:*
}

# taps, with the macro keep-out cut from the rows
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# strap pairs lie symmetric in the core, so a mirrored lane keeps its grid; the offset is to the first strap's centre
set pitch_m5 [ord::microns_to_dbu $::env(GRID_M5_PITCH)]
set pitch_m6 [ord::microns_to_dbu $::env(GRID_M6_PITCH)]
set offset_m5 [expr {(($core_width - 2 * 120 - 72) % $pitch_m5) / 2 + 60}]
set offset_m6 [expr {(($core_height - 2 * 288 - 96) % $pitch_m6) / 2 + 144}]
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $::env(GRID_M5_PITCH) \
  -offset [expr {$offset_m5 / double($dbu)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(GRID_M6_PITCH) \
  -offset [expr {$offset_m6 / double($dbu)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# scan flops take the place of the plain ones; the chains are stitched after global placement
puts "scan: [scan_swap_flops $::env(SCAN_ENABLE_PORT)] flops swapped"
global_connect
check_supply_pins

report_design_area
write_stage 2_floorplan {def}

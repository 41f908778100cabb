source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps: each rail on a square lattice, the two lattices a half pitch apart in both axes and a quarter pitch
# either side of the die centre, so both rails get the same count
set pitch $::env(BUMP_PITCH)
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set reach_x [expr {[$die dx] / 2.0 / $dbu - $::env(BUMP_SIZE) / 2.0}]
set reach_y [expr {[$die dy] / 2.0 / $dbu - $::env(BUMP_SIZE) / 2.0}]
foreach net {VDD VSS} shift {0.25 -0.25} {
  set bumps($net) {}
  for {set i [expr {-int(floor($reach_x / $pitch + $shift))}]} {($i + $shift) * $pitch <= $reach_x} {incr i} {
    for {set j [expr {-int(floor($reach_y / $pitch + $shift))}]} {($j + $shift) * $pitch <= $reach_y} {incr j} {
      lappend bumps($net) [list [expr {$centre_x + ($i + $shift) * $pitch}] [expr {$centre_y + ($j + $shift) * $pitch}]]
    }
  }
  set out [open $::env(RESULTS_DIR)/3_pdn.$net.bumps w]
  foreach bump $bumps($net) {
    puts $out [format "%.3f, %.3f, %.1f, %s" {*}$bump $::env(BUMP_SIZE) $::env(SUPPLY_VOLTAGE)]
  }
  close $out
  puts "bumps: [llength $bumps($net)] on $net at a pitch of $pitch um"
}

# the mesh: a VDD strap under every VDD bump in both layers, and the VSS straps half a pitch off; M9 is
# twice as dense, so that each bump lands on several straps of its net
set width $::env(MESH_WIDTH)
lassign [lindex $bumps(VDD) 0] first_x first_y
proc strap_offset {first low pitch width} {
  set offset [expr {fmod($first - $low, $pitch)}]
  return [expr {$offset < $width / 2 ? $offset + $pitch : $offset}]
}
set pitch_m8 $::env(MESH_PITCH_M8)
set pitch_m9 $::env(MESH_PITCH_M9)
set offset_m8 [strap_offset $first_y [expr {[$core yMin] / double($dbu)}] $pitch_m8 $width]
set offset_m9 [strap_offset $first_x [expr {[$core xMin] / double($dbu)}] $pitch_m9 $width]

# feed points for the sign-off's drop analysis: every strap of the bump's net under its pad, at three heights
set reach [expr {($::env(BUMP_SIZE) - $width) / 2}]
set out [open $::env(RESULTS_DIR)/3_pdn.sources.toml w]
foreach net {VDD VSS} shift {0.0 0.5} {
  set points {}
  foreach bump $bumps($net) {
    lassign $bump x y
    set strap [expr {$first_x + $shift * $pitch_m9 + round(($x - $first_x - $shift * $pitch_m9) / $pitch_m9) * $pitch_m9}]
    for {set k -2} {$k <= 2} {incr k} {
      set strap_x [expr {$strap + $k * $pitch_m9}]
      if {abs($strap_x - $x) > $reach} continue
      foreach dy [list [expr {-$reach}] 0 $reach] {
        lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
      }
    }
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out

define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(RAIL_M5_WIDTH) -spacing [expr {$::env(RAIL_M5_PITCH) / 2 - $::env(RAIL_M5_WIDTH)}] \
  -pitch $::env(RAIL_M5_PITCH) -offset [expr {$::env(RAIL_M5_PITCH) / 4}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {$pitch_m8 / 2 - $width}] -pitch $pitch_m8 \
  -offset $offset_m8 -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$pitch_m9 / 2 - $width}] -pitch $pitch_m9 \
  -offset $offset_m9 -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# the stack from M5 to M8 leaves an M6 pad as tall as its array of cuts, and the deck allows M6 no taller than
# 0.64 um, so the array under an M8 strap is cut short
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $::env(VIA6_CUT_PITCH) -max_rows $::env(VIA6_MAX_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(VIA8_CUT_PITCH)

# lanes: their M6 straps come up through M7 straps to the mesh
define_pdn_grid -name lanes -macro -cells $::env(LANE_MASTER) -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO_X) 0]
add_pdn_stripe -grid lanes -layer M7 -width $::env(LANE_M7_WIDTH) \
  -spacing [expr {$::env(LANE_M7_PITCH) / 2 - $::env(LANE_M7_WIDTH)}] -pitch $::env(LANE_M7_PITCH) \
  -offset [expr {$::env(LANE_M7_PITCH) / 4}]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $::env(VIA6_CUT_PITCH)
add_pdn_connect -grid lanes -layers {M7 M8}

# banks: M5 straps across their M4 rails, up to the mesh
define_pdn_grid -name banks -macro -cells $::env(BANK_MASTER) -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO_X) 0]
add_pdn_stripe -grid banks -layer M5 -width $::env(BANK_M5_WIDTH) \
  -spacing [expr {$::env(BANK_M5_PITCH) / 2 - $::env(BANK_M5_WIDTH)}] -pitch $::env(BANK_M5_PITCH) \
  -offset [expr {$::env(BANK_M5_PITCH) / 4}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch $::env(VIA6_CUT_PITCH) -max_rows $::env(VIA6_MAX_ROWS)

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
global_connect
check_supply_pins

write_stage 3_pdn {def}

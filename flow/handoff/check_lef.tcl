proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set ::failures {}
set ::report [open [setting LEF_REPORT] w]
proc report_line {line} {
  puts $line
  puts $::report $line
  flush $::report
}
proc fail {message} {
  lappend ::failures $message
  report_line "FAIL: $message"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

if {[catch {
  read_lef [setting TECH_LEF]
  foreach lef [setting CELL_LEFS] {
    read_lef $lef
  }
  read_lef [setting BLOCK_LEF]
  set name [setting BLOCK]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "[setting BLOCK_LEF] holds no macro $name"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  report_line [format "%s: %s, %.3f x %.3f um, class %s" [setting BLOCK_LEF] $name [microns $width] [microns $height] \
    [$master getType]]

  # signal pins on the outline, supply pins on their own layers
  set supply_layers [setting SUPPLY_LAYERS]
  set signal_layers {}
  set inside {}
  set supplies {}
  set count 0
  foreach term [$master getMTerms] {
    set type [$term getSigType]
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$type in {POWER GROUND}} {
          dict lappend supplies [$term getName] $layer
          continue
        }
        dict incr signal_layers $layer
        if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
          lappend inside [$term getName]
        }
      }
    }
    if {$type ni {POWER GROUND}} {
      incr count
    }
  }
  report_line "signal pins: $count, shapes by layer [lsort -stride 2 -index 0 $signal_layers]"
  if {[llength $inside]} {
    fail "[llength [lsort -unique $inside]] signal pins off the outline, such as [join [lrange [lsort -unique $inside] 0 4] {, }]"
  }
  if {![dict size $supplies]} {
    fail "no supply pin"
  }
  dict for {term layers} $supplies {
    set layers [lsort -unique -dictionary $layers]
    report_line "supply pin $term on [join $layers {, }]"
    if {$layers ne [lsort -dictionary $supply_layers]} {
      fail "supply pin $term on [join $layers {, }], not on [join $supply_layers {, }]"
    }
  }
  foreach layer [dict keys $signal_layers] {
    if {$layer in $supply_layers} {
      fail "signal pins on the supply layer $layer"
    }
  }

  # obstructions on every routing layer up to the highest given, none above
  set obstructed {}
  foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
  }
  set obstructed [lsort -unique $obstructed]
  set expected {}
  set above {}
  set reached 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {!$reached} {
      lappend expected [$layer getName]
    } else {
      lappend above [$layer getName]
    }
    if {[$layer getName] eq [setting OBSTRUCTION_TOP]} {
      set reached 1
    }
  }
  report_line "obstructions on [join $obstructed {, }]"
  foreach layer $expected {
    if {$layer ni $obstructed} {
      fail "no obstruction on $layer"
    }
  }
  foreach layer $above {
    if {$layer in $obstructed} {
      fail "obstruction on $layer, above [setting OBSTRUCTION_TOP]"
    }
  }

  # one instance placed on a die of its own, in each orientation that the chip may use
  set netlist [setting LEF_REPORT].v
  set file [open $netlist w]
  puts $file "module handoff_place ();\n  $name u_block ();\nendmodule"
  close $file
  read_verilog $netlist
  link_design handoff_place
  set margin 20
  set die_width [expr {[microns $width] + 2 * $margin}]
  set die_height [expr {[microns $height] + 2 * $margin}]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 2 2 [expr {$die_width - 2}] [expr {$die_height - 2}]] -site [setting PLACE_SITE]
  source [setting TRACKS_TCL]
  set instance [[ord::get_db_block] findInst u_block]
  foreach orientation [setting ORIENTATIONS] {
    $instance setPlacementStatus NONE
    place_macro -macro_name u_block -location [list $margin $margin] -orientation $orientation
    set box [$instance getBBox]
    report_line [format "placed u_block %s at %.3f %.3f to %.3f %.3f, %s" $orientation [microns [$box xMin]] \
      [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$instance getPlacementStatus]]
    if {[$instance getOrient] ne $orientation || ![$instance isPlaced]} {
      fail "u_block not placed $orientation"
    }
  }
} message]} {
  fail "stopped: $message"
}

set title "abstract [setting BLOCK]"
if {[llength $::failures]} {
  report_line "$title: FAIL"
  exit 1
}
report_line "$title: PASS"
exit 0

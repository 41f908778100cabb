# spare cells for metal-only changes: islands of one mix spread over the logic by the placed cells' centres,
# every input tied low, every output open; the gates and ties are dont_touch, the flops stay free for the tree

proc spare_logic_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# k-means on the cells' centres, started from equal shares of a serpentine order, so the result repeats
proc spare_island_centres {points cells count band keepouts} {
  set ordered {}
  foreach point $points {
    lassign $point x y
    set row [expr {$y / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $x $y]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 0 $ordered]]
  set ordered [lsort -integer -index 0 $ordered]
  set total [llength $ordered]
  set centres {}
  for {set island 0} {$island < $count} {incr island} {
    set share [lrange $ordered [expr {$island * $total / $count}] [expr {($island + 1) * $total / $count - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $share {
      incr sum_x [lindex $entry 2]
      incr sum_y [lindex $entry 3]
    }
    lappend centres [list [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}]]
  }

  for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      set index 0
      foreach centre $centres {
        set dx [expr {$x - [lindex $centre 0]}]
        set dy [expr {$y - [lindex $centre 1]}]
        set distance [expr {$dx * $dx + $dy * $dy}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
    }
    set moved {}
    set index 0
    foreach centre $centres sum $sums {
      lassign $sum sum_x sum_y members
      if {$members > 0} {
        set centre [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      }
      lappend moved $centre
    }
    set centres $moved
  }

  # a centre between two groups of logic can fall on a macro or a keep-out, so each goes to its nearest logic cell
  # outside them
  set free {}
  foreach point $cells {
    if {![spare_overlaps [list {*}$point {*}$point] $keepouts]} {
      lappend free $point
    }
  }
  set snapped {}
  foreach centre $centres {
    lassign $centre cx cy
    set best_distance -1
    foreach point $free {
      lassign $point x y
      set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best $point
      }
    }
    lappend snapped $best
  }
  set ::spare_free $free
  return $snapped
}

proc spare_overlaps {box obstacles} {
  lassign $box x0 y0 x1 y1
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# fixed cells, macros with their halos and placement blockages; the spares must not land on them
proc spare_obstacles {halo} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $obstacles
}

# the island's cells in rows about its centre, each on free sites of its row; where a keep-out or a macro leaves
# no room there, the next start outwards is tried
proc spare_place_island {cells centre rows_used obstacles} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set row_y0 [$core yMin]
  set row_x0 [$core xMin]
  set row_count [expr {([$core yMax] - $row_y0) / $row_height}]
  lassign $centre cx cy

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {($width / $rows_used / $site_width + 4) * $site_width}]
  set window [expr {8 * $row_width + 100 * $row_height}]
  set near {}
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$ox1 > $cx - $window && $ox0 < $cx + $window && $oy1 > $cy - $window && $oy0 < $cy + $window} {
      lappend near $obstacle
    }
  }

  set centre_row [expr {($cy - $row_y0) / $row_height}]
  set starts {}
  for {set step_y -20} {$step_y <= 20} {incr step_y} {
    for {set step_x -6} {$step_x <= 6} {incr step_x} {
      set distance [expr {abs($step_x) * $row_width + abs($step_y) * $rows_used * $row_height}]
      lappend starts [list $distance $step_x $step_y]
    }
  }
  foreach start [lsort -integer -index 0 $starts] {
    lassign $start distance step_x step_y
    set first_row [expr {$centre_row - $rows_used / 2 + $step_y * $rows_used}]
    set start_x [expr {$cx - $row_width / 2 + $step_x * $row_width}]
    set start_x [expr {$row_x0 + (max(0, $start_x - $row_x0) / $site_width) * $site_width}]
    if {$first_row < 0 || $first_row + $rows_used > $row_count} continue
    set places [spare_fit $cells $first_row $rows_used $start_x $row_width $site_width $row_height $near]
    if {[llength $places]} {
      foreach inst $cells place $places {
        lassign $place x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend obstacles [list $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + $row_height}]]
      }
      return $obstacles
    }
  }
  return {}
}

# places for the cells in rows_used rows from first_row, or none if they do not fit; rows may be cut by macros
proc spare_fit {cells first_row rows_used start_x row_width site_width row_height obstacles} {
  set block [ord::get_db_block]
  set row_y0 [[$block getCoreArea] yMin]
  set places {}
  set row_index $first_row
  set x $start_x
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    while {1} {
      if {$row_index >= $first_row + $rows_used} {
        return {}
      }
      set y [expr {$row_y0 + $row_index * $row_height}]
      if {$x + $cell_width > $start_x + $row_width + 8 * $site_width} {
        incr row_index
        set x $start_x
        continue
      }
      set box [list $x $y [expr {$x + $cell_width}] [expr {$y + $row_height}]]
      set orient [spare_row_orient $box]
      if {$orient ne "" && ![spare_overlaps $box $obstacles]} break
      incr x $site_width
    }
    lappend places [list $x $y $orient]
    lappend obstacles $box
    incr x $cell_width
  }
  return $places
}

# the orientation of the row that holds the box whole, or nothing
proc spare_row_orient {box} {
  lassign $box x0 y0 x1 y1
  foreach row $::spare_rows {
    lassign $row rx0 ry0 rx1 orient
    if {$ry0 == $y0 && $rx0 <= $x0 && $x1 <= $rx1} {
      return $orient
    }
  }
  return ""
}

proc spare_kind {master} {
  regexp {^([A-Z]+[0-9]*)x} $master -> kind
  return [string tolower $kind]
}

# inserts the islands; returns their count and cells
proc insert_spares {prefix mix suffix share tie tie_fanout rows_used halo_um tile_um clock_port scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set points [spare_logic_points]
  set island_cells [expr {[llength $mix] + int(ceil([spare_tied_inputs $mix $suffix] / double($tie_fanout)))}]
  set count [expr {max(1, int(round($share * [llength $points] / double($island_cells))))}]
  set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  # the islands follow the area that the logic covers, not its density, so that the reach is alike everywhere:
  # each tile that holds logic counts once
  set tile [ord::microns_to_dbu $tile_um]
  set tiles [dict create]
  foreach point $points {
    lassign $point x y
    dict set tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] 1
  }
  set covered [lmap key [dict keys $tiles] {
    lassign $key column row
    list [expr {$column * $tile + $tile / 2}] [expr {$row * $tile + $tile / 2}]
  }]
  set obstacles [spare_obstacles [ord::microns_to_dbu $halo_um]]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set margin [ord::microns_to_dbu $halo_um]
      lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set centres [spare_island_centres $covered $points $count $band $keepouts]
  set ::spare_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
  }

  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net "NULL"
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set enable_net [[$inst findITerm SE] getNet]
      break
    }
  }
  if {$enable_net eq "NULL"} {
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
  }

  set island 0
  set added 0
  foreach centre $centres {
    set tag [format "%si%02d" $prefix $island]
    set cells {}
    set inputs {}
    set used {}
    foreach name $mix {
      set master [$db findMaster ${name}$suffix]
      if {$master eq "NULL"} {
        error "spares: no cell ${name}$suffix"
      }
      set kind [spare_kind $name]
      set number [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
      dict set used $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master ${tag}_${kind}_$number]
      lappend cells $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        if {$kind eq "sdfh"} {
          switch $pin {
            CLK { [$inst findITerm CLK] connect $clock_net; continue }
            SE { [$inst findITerm SE] connect $enable_net; continue }
            SI { continue }
          }
        }
        lappend inputs [$inst findITerm $pin]
      }
    }

    # ties, each for at most tie_fanout inputs
    set tie_master [$db findMaster $tie]
    set tie_output ""
    foreach mterm [$tie_master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set tie_output [$mterm getName]
      }
    }
    set ties [expr {int(ceil([llength $inputs] / double($tie_fanout)))}]
    for {set number 0} {$number < $ties} {incr number} {
      set inst [odb::dbInst_create $block $tie_master ${tag}_tie_$number]
      set net [odb::dbNet_create $block ${tag}_tie_${number}_net]
      [$inst findITerm $tie_output] connect $net
      foreach iterm [lrange $inputs [expr {$number * $tie_fanout}] [expr {($number + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend cells $inst
    }
    foreach inst $cells {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }

    # a centre whose surroundings are full moves to free logic cells ever further away
    set placed [spare_place_island $cells $centre $rows_used $obstacles]
    if {![llength $placed]} {
      lassign $centre cx cy
      set others [lsort -integer -index 0 [lmap point $::spare_free {
        lassign $point x y
        list [expr {abs($x - $cx) + abs($y - $cy)}] $point
      }]]
      set step [ord::microns_to_dbu 3]
      set last 0
      foreach entry $others {
        lassign $entry distance point
        if {$distance < $last + $step} continue
        set last $distance
        set placed [spare_place_island $cells $point $rows_used $obstacles]
        if {[llength $placed]} {
          puts "spares: $tag moved [format %.1f [ord::dbu_to_microns $distance]] um for room"
          break
        }
      }
    }
    if {![llength $placed]} {
      error "spares: no room for $tag about ([join $centre ,])"
    }
    set obstacles $placed
    incr added [llength $cells]
    incr island
  }
  global_connect
  return [list $count $added]
}

proc spare_tied_inputs {mix suffix} {
  set db [ord::get_db]
  set inputs 0
  foreach name $mix {
    set master [$db findMaster ${name}$suffix]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      if {[spare_kind $name] eq "sdfh" && [$mterm getName] in {CLK SE SI}} continue
      incr inputs
    }
  }
  return $inputs
}

# the islands, their cells and places, for the floorplan check and the documents
proc report_spares {prefix file} {
  set block [ord::get_db_block]
  set stream [open $file w]
  puts $stream "island cell master x_um y_um"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match ${prefix}* [$inst getName]]} continue
    regexp "^${prefix}i(\\d+)_" [$inst getName] -> island
    lassign [$inst getLocation] x y
    puts $stream [format "%s %s %s %.3f %.3f" $island [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  close $stream
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc lanes_in_order {} {
  return [lsort -command {apply {{a b} {expr {[lane_index $a] - [lane_index $b]}}}} \
    [instances_of $::env(LANE_MASTER)]]
}

proc banks_in_order {} {
  return [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} \
    [instances_of $::env(BANK_MASTER)]]
}

proc lane_index {inst} {
  regexp {(\d+)$} [$inst getName] -> index
  return $index
}

proc bank_index {inst} {
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
  return $index
}

# placed bounding box of the instance's signal pins whose names match one of the patterns
proc pin_bounds {inst patterns} {
  set bounds {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set name [[$iterm getMTerm] getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} continue
    set box [$iterm getBBox]
    if {$bounds eq ""} {
      set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $bounds x0 y0 x1 y1
      set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  return $bounds
}

# farthest Manhattan route from a lane's state pins to any pin of a bank
proc report_lane_reach {limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set banks [banks_in_order]
  set worst 0
  puts "lane-to-bank reach (um), state pins to the farthest bank pin"
  puts "lane  [join [lmap bank $banks {format %6s b[bank_index $bank]}] {}]"
  foreach lane [lanes_in_order] {
    lassign [pin_bounds $lane {rd_* wr_*}] lx0 ly0 lx1 ly1
    set line [format "%-6s" u_lane[lane_index $lane]]
    foreach bank $banks {
      lassign [pin_bounds $bank *] bx0 by0 bx1 by1
      set reach [expr {(max($lx1 - $bx0, $bx1 - $lx0) + max($ly1 - $by0, $by1 - $ly0)) / double($dbu)}]
      set worst [expr {max($worst, $reach)}]
      append line [format %6.1f $reach]
    }
    puts $line
  }
  puts [format "farthest lane-to-bank route %.1f um (at most %s)" $worst $limit]
  if {$worst > $limit} {
    error "a lane-to-bank route exceeds $limit um"
  }
}

# top chain LANE_CHAINS * k + j starts with chain j of lane k, then takes an even share of the top's flops:
# the flops are ordered clockwise about the die centre from the north-west, so each lane's shares lie in its
# own quadrant, and each share is threaded in bands from the lane's side
proc scan_stitch_lanes {lane_chains band_um scan_in scan_out} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set band [ord::microns_to_dbu $band_um]

  set ordered {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend ordered [list [expr {-atan2($y - $centre_y, $x - $centre_x)}] [$inst getName] $inst]
  }
  set ordered [lsort -real -index 0 [lsort -index 1 $ordered]]
  set lanes [lanes_in_order]

  # quadrants clockwise from the north-west hold lanes 0, 1, 3 and 2
  set sequence {}
  foreach index {0 1 3 2} {
    for {set j 0} {$j < $lane_chains} {incr j} {
      lappend sequence [list $index $j]
    }
  }
  set count [llength $ordered]
  set shares [llength $sequence]
  set lengths {}
  for {set share 0} {$share < $shares} {incr share} {
    lassign [lindex $sequence $share] index j
    set chain [expr {$lane_chains * $index + $j}]
    set lane [lindex $lanes $index]
    set first [expr {$share * $count / $shares}]
    set last [expr {($share + 1) * $count / $shares - 1}]

    # the port feeds the lane's chain, whose end starts the top's share
    set head [$block findBTerm "$scan_in\[$chain\]"]
    set head_net [$head getNet]
    if {$head_net eq "NULL"} {
      set head_net [odb::dbNet_create $block "${scan_in}_$chain"]
      $head connect $head_net
    }
    set lane_in [$lane findITerm "$scan_in\[$j\]"]
    set tied [$lane_in getNet]
    if {$tied ne $head_net} {
      $lane_in disconnect
      if {$tied ne "NULL"} {
        remove_dangling $tied
      }
      $lane_in connect $head_net
    }
    set lane_out [$lane findITerm "$scan_out\[$j\]"]
    set previous [$lane_out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$lane getName]_${scan_out}_$j"]
      $lane_out connect $previous
    }

    # bands across the share, starting on the lane's side of the die
    lassign [$lane getLocation] lane_x lane_y
    set west_side [expr {$lane_x < $centre_x}]
    set north_side [expr {$lane_y > $centre_y}]
    set threaded {}
    foreach item [lrange $ordered $first $last] {
      set inst [lindex $item 2]
      lassign [$inst getLocation] x y
      set row [expr {$north_side ? -($y / $band) : $y / $band}]
      set key [expr {($row % 2 == 0) == $west_side ? $x : -$x}]
      lappend threaded [list $row $key $inst]
    }
    set threaded [lsort -integer -index 0 [lsort -integer -index 1 $threaded]]
    foreach item $threaded {
      set inst [lindex $item 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # the scan output is tied low in the RTL, so its tie cell goes
    set tail [$block findBTerm "$scan_out\[$chain\]"]
    set tied [$tail getNet]
    $tail disconnect
    if {$tied ne "NULL"} {
      remove_dangling $tied
    }
    $tail connect $previous
    lappend lengths "$chain:[expr {$last - $first + 1}]"
  }
  return $lengths
}

# the scan source of a pin's net: the flop or lane pin behind any buffers that repair put in
proc scan_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

# after the clock tree, each chain's share of the top's flops is ordered again so that a hop stays under one clock
# leaf where it can: hops between leaves see their skew and the derate below the branch point, and need hold cells.
# the leaves keep the order of their flops' mean place in the old thread, and the flops in a leaf their old order
proc scan_order_by_leaf {lane_chains scan_out} {
  set block [ord::get_db_block]
  set successor [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [scan_source [[$inst findITerm SI] getNet]]
    set key "[[$source getInst] getName]/[[$source getMTerm] getName]"
    if {[dict exists $successor $key]} {
      error "two scan inputs follow $key"
    }
    dict set successor $key $inst
  }

  set hops {}
  set lanes [lanes_in_order]
  for {set index 0} {$index < [llength $lanes]} {incr index} {
    set lane [lindex $lanes $index]
    for {set j 0} {$j < $lane_chains} {incr j} {
      set chain [expr {$lane_chains * $index + $j}]
      set lane_out [$lane findITerm "$scan_out\[$j\]"]
      set tail [$block findBTerm "$scan_out\[$chain\]"]
      set last [scan_source [$tail getNet]]

      # the share as stitched
      set share {}
      set key "[$lane getName]/$scan_out\[$j\]"
      while {[dict exists $successor $key]} {
        set inst [dict get $successor $key]
        lappend share $inst
        set key "[$inst getName]/QN"
      }
      if {$key ne "[[$last getInst] getName]/[[$last getMTerm] getName]"} {
        error "chain $chain does not end at $scan_out\[$chain\]"
      }

      # leaves by their flops' mean position
      set leaves [dict create]
      set position 0
      foreach inst $share {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
        incr position
      }
      set groups {}
      dict for {leaf members} $leaves {
        set sum 0
        foreach member $members {
          incr sum [lindex $member 0]
        }
        lappend groups [list [expr {double($sum) / [llength $members]}] $members]
      }
      set ordered {}
      foreach group [lsort -real -index 0 $groups] {
        foreach member [lindex $group 1] {
          lappend ordered [lindex $member 1]
        }
      }

      # thread again from the lane's scan output; the port buffer takes the new last flop
      set dropped {}
      set previous [$lane_out getNet]
      foreach inst $ordered {
        set input [$inst findITerm SI]
        set old [$input getNet]
        if {$old ne $previous} {
          $input disconnect
          $input connect $previous
          lappend dropped $old
        }
        set previous [[$inst findITerm QN] getNet]
      }
      set buffer_input [$tail getNet]
      set driver [scan_source_driver $buffer_input]
      if {$driver ne ""} {
        set input [[$driver getInst] findITerm A]
        if {[$input getNet] ne $previous} {
          lappend dropped [$input getNet]
          $input disconnect
          $input connect $previous
        }
      } elseif {$buffer_input ne $previous} {
        $tail disconnect
        $tail connect $previous
      }
      foreach net [lsort -unique $dropped] {
        remove_dangling_buffers $net
      }
      lappend hops "$chain:[llength $ordered]/[dict size $leaves]"
    }
  }
  return $hops
}

# the port buffer that drives a scan output, if there is one
proc scan_source_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}

# buffers left with no loads go, and so on back along their inputs
proc remove_dangling_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# a net left without loads or ports goes, with the cells that only drove it
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  foreach cell $drivers {
    set only 1
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set only 0
      }
    }
    if {$only} {
      odb::dbInst_destroy $cell
    }
  }
  odb::dbNet_destroy $net
}

# names of the instances found, ports left out
proc cell_names {cells} {
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name ne ""} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

proc registers_before {pins} {
  return [cell_names [get_fanin -to $pins -startpoints_only -only_cells]]
}

proc registers_after {pins} {
  return [cell_names [get_fanout -from $pins -endpoints_only -only_cells]]
}

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet $cell/D]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_slack {from to} {
  if {![llength $from] || ![llength $to]} {
    return "-"
  }
  set paths [find_timing_paths -from [get_cells $from] -to [get_pins [data_pins $to]] -path_delay max \
    -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# request: lane k's capture and write queue registers to bank b's input registers;
# return: bank b's output registers to lane k's return mux registers, two stages before rd_data
proc report_lane_bank_slack {file} {
  set banks [banks_in_order]
  set lanes [lanes_in_order]
  foreach bank $banks {
    set name [$bank getName]
    set b [bank_index $bank]
    set inputs [get_pins -quiet [list $name/addr_in* $name/wd_in* $name/we_in $name/ce_in]]
    set bank_in($b) [registers_before $inputs]
    set bank_out($b) [registers_after [get_pins $name/rd_out*]]
  }
  set rows {}
  set notes {}
  foreach lane $lanes {
    set name [$lane getName]
    set requests [get_pins [list $name/rd_valid $name/rd_slot $name/rd_group* $name/wr_*]]
    set capture [registers_after $requests]
    set edge [registers_before [get_pins $name/rd_data*]]
    set return_mux [registers_before [data_pins $edge]]
    set request_line [format "%-8s request" $name]
    set return_line [format "%-8s return " $name]
    foreach bank $banks {
      set b [bank_index $bank]
      append request_line [format %8s [worst_slack $capture $bank_in($b)]]
      append return_line [format %8s [worst_slack $bank_out($b) $return_mux]]
    }
    lappend rows $request_line $return_line
    lappend notes "# $name: [llength $capture] capture, [llength $return_mux] return mux registers"
  }
  lappend notes "# bank input/output registers: [lmap bank $banks {set b [bank_index $bank]; format %d/%d [llength $bank_in($b)] [llength $bank_out($b)]}]"
  set text [join [concat $notes [list "lane-to-bank setup slack (ps)" \
    "[format %-16s {}][join [lmap bank $banks {format %8s b[bank_index $bank]}] {}]"] $rows] \n]
  set out [open $file w]
  puts $out $text
  close $out
  puts $text
}

# rows under a box are split around it, so neither cells nor taps land there
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set left [expr {([$box xMin] < $x0) ? ($x0 - [$box xMin]) / $step : 0}]
    set right_x [expr {[$box xMin] + int(ceil(($x1 - [$box xMin]) / double($step))) * $step}]
    set right [expr {([$box xMax] > $x1) ? ([$box xMax] - $right_x) / $step : 0}]
    set origin [$box xMin]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin $y $orient HORIZONTAL $left $step
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right $step
    }
  }
}

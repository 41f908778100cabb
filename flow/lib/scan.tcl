proc scan_swap_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} continue
    set twin [$db findMaster SDFHx${size}_$suffix]
    if {$twin eq "NULL"} {
      error "no scan twin for [[$inst getMaster] getName] ([$inst getName])"
    }

    # the twin has the same D, CLK and QN, so the instance keeps its name and nets
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

# the flops are threaded in bands across the core, east to west and back, and the thread is cut into equal chains
proc scan_stitch {chains band_um scan_in scan_out} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band_um]
  set ordered {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? $x : -$x}]
    lappend ordered [list $row $key [$inst getName] $inst]
  }
  set ordered [lsort -integer -index 1 [lsort -index 2 $ordered]]
  set ordered [lsort -integer -decreasing -index 0 $ordered]
  set count [llength $ordered]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set head [$block findBTerm "$scan_in\[$chain\]"]
    set tail [$block findBTerm "$scan_out\[$chain\]"]
    set previous [$head getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${scan_in}_$chain"]
      $head connect $previous
    }
    foreach entry [lrange $ordered $first $last] {
      set inst [lindex $entry 3]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # the scan output is tied low in the RTL, so its tie cell goes
    set tied [$tail getNet]
    $tail disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set drivers {}
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach cell $drivers {
          odb::dbInst_destroy $cell
        }
        odb::dbNet_destroy $tied
      }
    }
    $tail connect $previous
    lappend lengths [expr {$last - $first + 1}]
  }
  return $lengths
}

# buffers a port that case analysis holds, which repair passes over: every net of its tree that drives more than
# fanout loads has them cut into local groups, each behind a buffer, and one buffer at the port drives the rest.
# the buffers are marked dont_touch, since later repair would merge the groups again
proc buffer_held_port {port cell fanout} {
  set block [ord::get_db_block]
  set todo [list [[$block findBTerm $port] getNet]]
  set added 0
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set name [$net getName]
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      set count [llength $loads]
      if {$count <= $fanout} break
      set bands [expr {int(ceil(sqrt(($count + $fanout - 1) / $fanout)))}]
      set per_band [expr {(($count + $bands - 1) / $bands + $fanout - 1) / $fanout * $fanout}]
      set loads [lsort -integer -index 1 $loads]
      for {set start 0} {$start < $count} {incr start $per_band} {
        set band [lsort -integer -index 0 [lrange $loads $start [expr {$start + $per_band - 1}]]]
        for {set first 0} {$first < [llength $band]} {incr first $fanout} {
          set pins [lmap load [lrange $band $first [expr {$first + $fanout - 1}]] { get_pins [lindex $load 2] }]
          set_dont_touch [insert_buffer -buffer_cell $cell -load_pins $pins \
            -buffer_name ${port}_tree_$added -net_name ${port}_tree_$added]
          incr added
        }
      }
      set net [$block findNet $name]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  set_dont_touch [insert_buffer -buffer_cell $cell -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name ${port}_root -net_name ${port}_root]
  return [incr added]
}

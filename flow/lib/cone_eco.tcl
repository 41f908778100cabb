# a functional change: cones copied from a new netlist, whose ends are looked up by name
proc eco_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no port $name"
  }
  return [$bterm getNet]
}

proc eco_pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_add_cell {block db master_name name} {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  return [odb::dbInst_create $block $master $name]
}

proc eco_reconnect {inst_name pin net} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# gates whose every output drives nothing; registers, macros and cells matching keep stay
proc dead_cells {keep} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $keep [$master getName]]} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "OUTPUT"} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] ne "OUTPUT"} {
          incr loads
        }
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend dead [$inst getName]
    }
  }
  return $dead
}

# removes the gates that an edit left driving nothing, and then those behind them; gates that drove nothing before
# the edit (given by name) stay; returns the removed cells with their masters
proc remove_dead_cells {keep before} {
  set block [ord::get_db_block]
  set removed {}
  while 1 {
    set dead {}
    foreach name [dead_cells $keep] {
      if {$name ni $before} {
        lappend dead $name
      }
    }
    if {![llength $dead]} break
    foreach name $dead {
      set inst [$block findInst $name]
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
      lappend removed [list $name [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  return $removed
}

# new cells start between the cells that drive their inputs and read their outputs, for the legaliser
proc place_new_cells {cells} {
  set unplaced $cells
  for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
    set left {}
    foreach inst $unplaced {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set output [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
          if {$output == ([[$other getMTerm] getIoType] eq "OUTPUT")} continue
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
          [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
      } else {
        lappend left $inst
      }
    }
    set unplaced $left
  }
  if {[llength $unplaced]} {
    error "eco: [llength $unplaced] new cells touch no placed cell"
  }
}

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/cone_eco.tcl

set block [ord::get_db_block]

proc signal_iterms {inst io} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $io} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]}
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc result_register {color bit} {
  set name "u_predistort.g_color\[$color\].result_q\[$bit\]\$_DFF_P_"
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  return $inst
}

# the logic cells in the fan-in of a color's ten result registers, up to registers and ports
proc result_cone {color} {
  set cone [dict create]
  set stack {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend stack [[[result_register $color $bit] findITerm D] getNet]
  }
  set seen [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[is_register $inst]} continue
    dict set cone [$inst getName] 1
    foreach iterm [signal_iterms $inst INPUT] {
      if {[$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
  return $cone
}

# the registers that a cell's output reaches through logic
proc reached_registers {inst} {
  set reached [dict create]
  set stack [list $inst]
  set seen [dict create]
  while {[llength $stack]} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$cell getName]]} continue
    dict set seen [$cell getName] 1
    foreach output [signal_iterms $cell OUTPUT] {
      set net [$output getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        dict set reached "port [[lindex [$net getBTerms] 0] getName]" 1
      }
      foreach load [input_iterms $net] {
        set other [$load getInst]
        if {[is_register $other]} {
          dict set reached "[$other getName]/[[$load getMTerm] getName]" 1
        } else {
          lappend stack $other
        }
      }
    }
  }
  return [dict keys $reached]
}

if {[info exists ::env(ECO_MOVES)]} {
  source $::env(ECO_MOVES)
} else {
  # the select's tree from the register's QN through buffers and inverters; each pin that it drives in one color's
  # cone moves to that color's new select, of the pin's own polarity
  set select [[ord::get_db_block] findInst "u_control.g_stage\[13\].pixel\[15\]\$_DFF_P_"]
  if {$select eq "NULL"} {
    error "eco: no select register"
  }
  set cones {}
  foreach color {0 1 2} {
    lappend cones [result_cone $color]
  }
  set output_comp ""
  set found {}
  set queue [list [list [[$select findITerm QN] getNet] 1]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {!$inverted && $output_comp eq ""} {
      set driver [net_driver $net]
      set output_comp [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
    }
    foreach load [input_iterms $net] {
      set inst [$load getInst]
      set colors {}
      foreach color {0 1 2} {
        if {[dict exists [lindex $cones $color] [$inst getName]]} {
          lappend colors $color
        }
      }
      if {[is_repeater $inst] && ![is_register $inst]} {
        set output [lindex [signal_iterms $inst OUTPUT] 0]
        set flip [string match INV* [[$inst getMaster] getName]]
        lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
      } elseif {[llength $colors] > 1} {
        error "eco: [$inst getName] serves colors $colors"
      } elseif {[llength $colors] == 1} {
        set driver [net_driver $net]
        lappend found [list [lindex $colors 0] $inverted [$inst getName] [[$load getMTerm] getName] \
          [list [[$driver getInst] getName] [[$driver getMTerm] getName]]]
      }
    }
  }
  if {$output_comp eq ""} {
    error "eco: the select has no true polarity"
  }
  set moves {}
  foreach color {0 1 2} {
    foreach inverted {1 0} {
      foreach entry [lsort -dictionary -index 2 [lsort -dictionary -index 3 $found]] {
        lassign $entry entry_color entry_inverted inst pin from
        if {$entry_color != $color || $entry_inverted != $inverted} continue
        set cell [[ord::get_db_block] findInst $inst]
        foreach end [reached_registers $cell] {
          if {![string match "u_predistort.g_color?$color?.result_q*/D" [string map {\\ ""} $end]]} {
            error "eco: $inst reaches $end beyond color $color"
          }
        }
        lappend moves [list $inst $pin $from c${color}_[expr {$inverted ? "hold" : "take"}]]
      }
    }
  }
  puts "eco: [llength $moves] pins of the select move, the true polarity is [join $output_comp /]"
}

# the new gates: a name, the spare's master and its inputs, each the name of another new gate or an existing pin
# whose net is tapped; per color a zero test of the ten code bits, taken from the code registers' QN (so every bit
# comes inverted), and the select hold = !(output_comp && code != 0)
proc code_bit {color bit} {
  list "u_control.g_stage\[13\].pixel\[[expr {16 + 10 * (2 - $color) + $bit}]\]\$_DFF_P_" QN
}

set gates {}
foreach color {0 1 2} {
  set bits {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend bits [code_bit $color $bit]
  }
  lappend gates \
    [list c${color}_all_low AND4x1 [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3]]] \
    [list c${color}_mid_low AND3x1 [list A [lindex $bits 4] B [lindex $bits 5] C [lindex $bits 6]]] \
    [list c${color}_high_set NAND3x1 [list A [lindex $bits 7] B [lindex $bits 8] C [lindex $bits 9]]] \
    [list c${color}_low_set NAND2x1 [list A c${color}_all_low B c${color}_mid_low]] \
    [list c${color}_hold OAI21x1 [list A1 c${color}_low_set A2 c${color}_high_set B $output_comp]]
}
# a color whose logic also takes the select's true polarity gets the hold's complement
foreach color {0 1 2} {
  if {[lsearch -index 3 $moves c${color}_take] >= 0} {
    lappend gates [list c${color}_take INVx1 [list A c${color}_hold]]
  }
}

set prefix $::env(SPARE_PREFIX)
set tie_master $::env(SPARE_TIE)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a spare is free while its output is open and every input is on a net of the island's ties
proc is_free_spare {inst tie_master} {
  foreach iterm [signal_iterms $inst OUTPUT] {
    if {[$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  foreach iterm [signal_iterms $inst INPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[[$other getInst] getMaster] eq $tie_master} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}i* [$inst getName]] && [is_free_spare $inst [[ord::get_db] findMaster $tie_master]]} {
    lappend spares $inst
  }
}
puts "eco: [llength $spares] free spares"

proc pin_inst {pin} {
  set inst [[ord::get_db_block] findInst [lindex $pin 0]]
  if {$inst eq "NULL"} {
    error "eco: no cell [lindex $pin 0]"
  }
  return $inst
}

# each gate takes the free spare of its master nearest to the cells that it connects, those on the output side first
set chosen [dict create]
foreach gate [lreverse $gates] {
  lassign $gate name master inputs
  set points {}
  foreach {pin source} $inputs {
    if {[llength $source] == 2} {
      lappend points [centre [pin_inst $source]]
    } elseif {[dict exists $chosen $source]} {
      lappend points [centre [dict get $chosen $source]]
    }
  }
  foreach move $moves {
    if {[lindex $move 3] eq $name} {
      lappend points [centre [pin_inst $move]]
    }
  }
  foreach other $gates {
    if {[dict exists $chosen [lindex $other 0]] && [lsearch -exact [lindex $other 2] $name] >= 0} {
      lappend points [centre [dict get $chosen [lindex $other 0]]]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set target_x [expr {$sum_x / [llength $points]}]
  set target_y [expr {$sum_y / [llength $points]}]
  set best ""
  foreach inst $spares {
    if {![string match ${master}_* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master for $name"
  }
  dict set chosen $name $best
  set spares [lsearch -all -inline -not -exact $spares $best]
  puts [format "eco: %s takes %s, %.1f um from its cells" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# the spares leave their ties and drive new nets; the moved pins follow. The spares and ties are dont_touch, which
# the edit lifts and then sets again on the spares, so that no later repair resizes them
set touched [dict create]
set pin_changes {}
dict for {name inst} $chosen {
  $inst setDoNotTouch 0
  foreach iterm [signal_iterms $inst INPUT] {
    [$iterm getNet] setDoNotTouch 0
  }
}
set new_nets [dict create]
foreach gate $gates {
  set name [lindex $gate 0]
  set inst [dict get $chosen $name]
  set net [odb::dbNet_create $block eco2_$name]
  [lindex [signal_iterms $inst OUTPUT] 0] connect $net
  dict set new_nets $name $net
  dict set touched [$net getName] new
}
foreach gate $gates {
  lassign $gate name master inputs
  set inst [dict get $chosen $name]
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [[$iterm getNet] getName]
    dict set touched $tie tie
    $iterm disconnect
    if {[llength $source] == 2} {
      set net [eco_pin_net {*}$source]
      dict set touched [$net getName] tapped
    } else {
      set net [dict get $new_nets $source]
    }
    $iterm connect $net
    lappend pin_changes [list [$inst getName] $pin $tie [$net getName]]
  }
}
foreach move $moves {
  lassign $move inst_name pin from to
  set net [eco_pin_net $inst_name $pin]
  if {$net ne [eco_pin_net {*}$from]} {
    error "eco: $inst_name/$pin is on [$net getName], not on the net of [join $from /]"
  }
  dict set touched [$net getName] moved
  eco_reconnect $inst_name $pin [dict get $new_nets $to]
  lappend pin_changes [list $inst_name $pin [$net getName] [[dict get $new_nets $to] getName]]
}

dict for {name inst} $chosen {
  $inst setDoNotTouch 1
}

set out [open $::env(REPORTS_DIR)/$::env(ECO_NAME).changes.tsv w]
foreach gate $gates {
  set inst [dict get $chosen [lindex $gate 0]]
  regexp "^${prefix}i(\\d+)_" [$inst getName] -> island
  puts $out "spare\t[$inst getName]\t[[$inst getMaster] getName]\t$island\t[lindex $gate 0]"
}
dict for {net kind} $touched {
  puts $out "net\t$net\t$kind"
}
foreach change $pin_changes {
  puts $out "pin\t[join $change \t]"
}
close $out
set out [open $::env(ECO_TOUCHED) w]
puts $out [join [dict keys $touched] \n]
close $out
puts "eco: [llength $gates] spares used, [dict size $touched] nets touched"

# the wires stay as they were, to be cut back and routed in a session of their own
write_def $::env(RESULTS_DIR)/$::env(ECO_NAME)_edit.def

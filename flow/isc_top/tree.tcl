# clock tree: the port's place, in database units
proc clock_port_location {} {
  set box [[[ord::get_db_block] findBTerm $::env(CLOCK_PORT)] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc quadrant {x y centre_x centre_y} {
  return [expr {$x < $centre_x ? "W" : "E"}][expr {$y < $centre_y ? "S" : "N"}]
}

# a clock gate stands for its registers, by their centre
proc sink_centre {inst} {
  set xs {}
  set ys {}
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    lassign [$inst getLocation] x y
    return [list $x $y]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# buffer sites along a path of corner points, at most step apart, the path's own corners included
proc trunk_points {corners step} {
  set points [list [lindex $corners 0]]
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / double($step))))}]
    for {set k 1} {$k <= $count} {incr k} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $k / $count}] [expr {$y0 + ($y1 - $y0) * $k / $count}]]
    }
  }
  return $points
}

# a buffer of the tree centred on the location, fed from the net (or left unfed for now, with none given); it takes
# over the loads given, and returns its output net. The net's name differs from the buffer's, since a parasitics
# file cannot tell a net's inner nodes from an instance's pins of the same name
proc clock_buffer {name master input location {loads {}}} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      if {$input ne ""} {
        $iterm connect $input
      }
    } else {
      $iterm connect $output
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lassign $location x y
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

proc clock_tree_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# the port's net and the nets of the trunk and H-tree down to the quadrant points; the taps are the tree builder's,
# and the short nets into the lanes end on M4
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $::env(CLOCK_PORT)] getNet]]
  foreach inst [clock_tree_cells] {
    if {[regexp {^clock_(trunk_\d+|root|point_\w+)$} [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

# delay through the lane from its clock pin to its registers, as the lane's timing view gives it: the middle of the
# shortest and longest clock tree paths at the pin's slew
proc lane_view_latency {library slew} {
  set file [open $library]
  set lines [split [read $file] \n]
  close $file
  set templates {}
  set template ""
  set kind ""
  set values {}
  foreach line $lines {
    if {[regexp {lu_table_template\((\w+)\)} $line -> name]} {
      set template $name
    } elseif {$template ne "" && [regexp {index_1\s*\("([^"]*)"} $line -> index]} {
      dict set templates $template [split [string map {" " ""} $index] ,]
      set template ""
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side]} {
      set kind $side
    } elseif {$kind ne "" && [regexp {cell_rise\((\w+)\)} $line -> name]} {
      set table_template $name
    } elseif {$kind ne "" && [info exists table_template] && [regexp {values\s*\("([^"]*)"} $line -> table]} {
      set table [split [string map {" " ""} $table] ,]
      dict set values $kind [interpolate [dict get $templates $table_template] $table $slew]
      set kind ""
      unset table_template
    }
  }
  if {![dict exists $values min] || ![dict exists $values max]} {
    error "$library gives no clock tree paths"
  }
  return [expr {([dict get $values min] + [dict get $values max]) / 2.0}]
}

proc interpolate {index table at} {
  set last [expr {[llength $index] - 1}]
  for {set k 0} {$k < $last - 1 && $at > [lindex $index $k+1]} {incr k} {}
  set x0 [lindex $index $k]
  set x1 [lindex $index $k+1]
  set y0 [lindex $table $k]
  set y1 [lindex $table $k+1]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / double($x1 - $x0)}]
}

# clock arrivals without derates, in ps: the top's own register and bank clock pins by quadrant, and each lane's
# registers as its pin's arrival plus the view's delay; returns {top mean} {lane means}
proc report_tree_arrivals {{file ""}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set source [get_property [get_ports $::env(CLOCK_PORT)] arrival_max_rise]
  set top {}
  set quadrants {}
  set lanes {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set arrival [expr {$arrival - $source}]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
      set slew [get_property $pin slew_max_rise]
      dict set lanes [$inst getName] [expr {$arrival + [lane_view_latency $::env(LANE_VIEW) $slew]}]
      continue
    }
    lassign [$inst getLocation] x y
    lappend top $arrival
    dict lappend quadrants [quadrant $x $y $centre_x $centre_y] $arrival
  }
  set lines {}
  lappend lines [format "%-10s %6s %8s %8s %8s %8s" level sinks min mean max spread]
  foreach {name values} [concat [list top $top] $quadrants] {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend lines [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] $low $mean $high \
      [expr {$high - $low}]]
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  dict for {name value} $lanes {
    lappend lines [format "%-10s %6s %8s %8.1f %8s %+8.1f" $name view "" $value "" [expr {$value - $top_mean}]]
  }
  set text [join $lines \n]
  puts $text
  if {$file ne ""} {
    set out [open $file w]
    puts $out $text
    close $out
  }
  return [list $top_mean $lanes]
}

# the tree below a net: register and bank clock pins, and clock gates, found through the tree's buffers
proc tree_walk {net} {
  set sinks {}
  set gates {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend todo [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $gates]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# mean arrival of the clock pins without derates, in ps from the port
proc mean_arrival {iterms} {
  set source [get_property [get_ports $::env(CLOCK_PORT)] arrival_max_rise]
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise] - $source}]
  }
  return [expr {$total / [llength $iterms]}]
}

# the leaf nets of a tree that drive bank or register clock pins directly, outside any gate
proc free_leaves {net} {
  set leaves {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend todo [[[$iterm getInst] findITerm Y] getNet]
      } elseif {![string match ICG* $master]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers]} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

# a delay cell put in front of the pins; it takes the name given and a number
proc pad_clock {pins cell} {
  set names [lmap iterm $pins {sta_pin $iterm}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_centre [lindex $pins 0]] x y
  return [insert_buffer -buffer_cell $cell -load_pins $names -buffer_name clock_pad -net_name clock_delay \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
}

proc unpad_clock {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# delays the sinks behind the entry pins towards the target, one cell at a time, each the cell that brings their
# mean arrival nearest to it, until that is within the tolerance or no cell helps; returns the cells added
proc pad_to {entry sinks target tolerance cells} {
  set added {}
  set mean [mean_arrival $sinks]
  while {$target - $mean > $tolerance} {
    set best ""
    set best_error [expr {$target - $mean}]
    foreach cell $cells {
      set name [get_full_name [pad_clock $entry $cell]]
      set error [expr {abs($target - [mean_arrival $sinks])}]
      unpad_clock $name
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
      # with CLOCK_PAD_FIRST_FIT the list runs from the cell that draws least, and the first one that lands within
      # the tolerance is taken, where the closest landing often took the largest cell
      if {[info exists ::env(CLOCK_PAD_FIRST_FIT)] && $best eq $cell && $error <= $tolerance} break
    }
    if {$best eq ""} break
    set name [get_full_name [pad_clock $entry $best]]
    lappend added $name
    set entry [list [[[ord::get_db_block] findInst $name] findITerm A]]
    set mean [mean_arrival $sinks]
  }
  return $added
}

# a clock gate whose registers lie in several quadrants gets a copy for each other quadrant, on the same clock and
# enable; the copy takes that quadrant's registers, and its test enable the local branch of one of theirs; returns
# the copies
proc split_gate {gate centre_x centre_y} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [quadrant $x $y $centre_x $centre_y] $iterm
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {quadrant pins} $groups {list $quadrant [llength $pins]}]]
  set copies {}
  foreach entry [lrange $ranked 1 end] {
    set quadrant [lindex $entry 0]
    set name "[$gate getName]_$quadrant"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set enable [[$gate findITerm SE] getNet]
    foreach iterm [dict get $groups $quadrant] {
      set flop_enable [[$iterm getInst] findITerm SE]
      if {$flop_enable ne "NULL" && [$flop_enable getNet] ne "NULL"} {
        set enable [$flop_enable getNet]
        break
      }
    }
    [$copy findITerm SE] connect $enable
    set net [odb::dbNet_create $block ${name}_out]
    [$copy findITerm GCLK] connect $net
    foreach iterm [dict get $groups $quadrant] {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [sink_centre $copy] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend copies $copy
  }
  return $copies
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the nets of a tree outside its gates
proc free_nets {net} {
  set nets {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend todo [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# every net of the clock network, from the port through buffers and gates to the sinks
proc clock_network_nets {net} {
  set nets {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend todo [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend todo [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

# each lane's registers, by its pin's arrival and its view's delay, are brought to the top's mean: the delay cells in
# front of its driver are taken out and chosen again, and the branch is kept as it is after; returns the cells added
proc balance_lanes {target tolerance cells} {
  set added {}
  set block [ord::get_db_block]
  foreach quadrant {WN EN WS ES} {
    set driver [$block findInst clock_lane_$quadrant]
    set branch [list $driver]
    while {[string match clock_pad* [[net_driver [[[lindex $branch end] findITerm A] getNet]] getName]]} {
      lappend branch [net_driver [[[lindex $branch end] findITerm A] getNet]]
    }
    set nets [lmap inst [concat $branch [net_driver [[[lindex $branch end] findITerm A] getNet]]] {
      get_nets [[[$inst findITerm Y] getNet] getName]
    }]
    unset_dont_touch [concat $nets [lmap inst $branch {get_cells [$inst getName]}]]
    foreach pad [lrange $branch 1 end] {
      unpad_clock [$pad getName]
    }
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin $iterm
      }
    }
    set view [lane_view_latency $::env(LANE_VIEW) [get_property [sta_pin $pin] slew_max_rise]]
    set pads [pad_to [list [$driver findITerm A]] [list $pin] [expr {$target - $view}] $tolerance $cells]
    set branch [concat [list $driver] [lmap name $pads {$block findInst $name}]]
    set nets [lmap inst $branch {get_nets [[[$inst findITerm Y] getNet] getName]}]
    set_dont_touch [concat $nets [lmap inst $branch {get_cells [$inst getName]}]]
    lappend added {*}$pads
  }
  return $added
}

# the branches of a quadrant's tree, each as its entry pins and its sinks: every gate, and every free leaf but the
# banks' own drivers
proc quadrant_units {tap} {
  set units {}
  foreach gate [lindex [tree_walk $tap] 1] {
    lappend units [list [list [$gate findITerm CLK]] [lindex [tree_walk [[$gate findITerm GCLK] getNet]] 0]]
  }
  foreach leaf [free_leaves $tap] {
    lassign $leaf net registers
    set source [net_driver $net]
    if {[string match *_clock [$source getName]]} continue
    set entry $registers
    if {[$source getName] ne [net_driver_name $tap] && [llength $registers] == [llength [$net getITerms]] - 1} {
      set entry [list [$source findITerm A]]
    }
    lappend units [list $entry $registers]
  }
  return $units
}

# the pin by which a bank is hung on the tree: its macro's clock pin, or the clock pin of the gate in front of it,
# which then moves beside the macro's pin
proc bank_clock_pin {bank} {
  set pin [$bank findITerm clk]
  set gate [net_driver [$pin getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    return $pin
  }
  lassign [pin_centre $pin] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # the macro's clock pin is a 25 fF load, on which the wrapper's smallest gate takes 190 ps at SS
  if {[info exists ::env(CLOCK_BANK_GATE)]} {
    $gate swapMaster [[ord::get_db] findMaster $::env(CLOCK_BANK_GATE)]
  }
  return [$gate findITerm CLK]
}

proc net_driver_name {net} {
  return [[net_driver $net] getName]
}

# a bank's own driver stands beside its clock pin; of the nets of the quadrant's free tree nearest to it, the driver
# takes the one that brings the pin latest without passing the target
proc hang_bank {driver tap target} {
  set input [$driver findITerm A]
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin $iterm
    }
  }
  if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
    set pin [lindex [tree_walk [[[$pin getInst] findITerm GCLK] getNet]] 0 0]
  }
  lassign [pin_centre $pin] x y
  set feeds {}
  foreach net [free_nets $tap] {
    if {[string match *_clock [net_driver_name $net]] || [string match clock_pad* [net_driver_name $net]]} continue
    lassign [pin_centre [[net_driver $net] findITerm Y]] feed_x feed_y
    lappend feeds [list [expr {abs($feed_x - $x) + abs($feed_y - $y)}] $net]
  }
  set best ""
  foreach feed [lrange [lsort -real -index 0 $feeds] 0 $::env(CLOCK_BANK_FEEDS)-1] {
    $input disconnect
    $input connect [lindex $feed 1]
    set arrival [mean_arrival [list $pin]]
    if {$best eq "" || ($arrival <= $target && ($best_arrival > $target || $arrival > $best_arrival))
        || ($arrival > $target && $best_arrival > $target && $arrival < $best_arrival)} {
      set best [lindex $feed 1]
      set best_arrival $arrival
    }
  }
  $input disconnect
  $input connect $best
  return [list [list $input] [list $pin]]
}

# every branch below the quadrant taps is delayed to the latest branch: first at the taps, by the latest branch of
# each quadrant, then branch by branch, twice, since later cells shift earlier branches a little; the banks are hung
# on the tree against that target; returns the target and the count of cells added
proc balance_tree {taps banks tolerance cells} {
  set block [ord::get_db_block]
  set units {}
  set latest {}
  foreach tap $taps {
    set quadrant [quadrant_units $tap]
    set ranked [lsort -real -index 0 [lmap unit $quadrant {list [mean_arrival [lindex $unit 1]] $unit}]]
    dict set latest [net_driver_name $tap] [list [lindex $ranked end 0] [lindex $ranked end 1 1]]
    lappend units {*}$quadrant
  }
  set target [tcl::mathfunc::max {*}[lmap {name entry} $latest {lindex $entry 0}]]
  set pads 0
  dict for {name entry} $latest {
    set driver [[$block findInst $name] findITerm A]
    incr pads [llength [pad_to [list $driver] [lindex $entry 1] $target $tolerance $cells]]
  }
  foreach name $banks {
    set driver [$block findInst $name]
    lassign [pin_centre [$driver findITerm Y]] x y
    set die [$block getDieArea]
    set tap [$block findNet clock_tap_[quadrant $x $y [expr {([$die xMin] + [$die xMax]) / 2}] \
      [expr {([$die yMin] + [$die yMax]) / 2}]]_out]
    lappend units [hang_bank $driver $tap $target]
  }
  foreach pass {1 2} {
    foreach unit $units {
      lassign $unit entry sinks
      incr pads [llength [pad_to $entry $sinks $target $tolerance $cells]]
    }
  }
  return [list $target $pads]
}

# the delay cells of the tree come out, each one's loads back on its input
proc strip_pads {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_pad* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  foreach name $names {
    unpad_clock $name
  }
  return [llength $names]
}

# on extracted wires, the branches whose earliest sinks lie more than the spread allowed before the latest sink get
# delay cells, as far as their own latest sinks allow; returns the cells added
proc trim_tree {taps spread tolerance cells} {
  set units {}
  foreach tap $taps {
    lappend units {*}[quadrant_units $tap]
    foreach leaf [free_leaves $tap] {
      lassign $leaf net registers
      set source [net_driver $net]
      if {[string match *_clock [$source getName]]} {
        lappend units [list [list [$source findITerm A]] $registers]
      }
    }
  }
  set source [get_property [get_ports $::env(CLOCK_PORT)] arrival_max_rise]
  set ranges {}
  foreach unit $units {
    set times [lmap iterm [lindex $unit 1] {expr {[get_property [sta_pin $iterm] arrival_max_rise] - $source}}]
    lappend ranges [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set latest [tcl::mathfunc::max {*}[lmap range $ranges {lindex $range 1}]]
  set floor [expr {$latest - $spread}]
  set added {}
  foreach unit $units range $ranges {
    lassign $range early late
    set delay [expr {min($floor - $early, $latest - $tolerance - $late)}]
    if {$delay <= $tolerance} continue
    lassign $unit entry sinks
    lappend added {*}[pad_to $entry $sinks [expr {[mean_arrival $sinks] + $delay}] $tolerance $cells]
  }
  return $added
}

# on extracted wires each lane is brought to the top's mean, by delay cells added in front of its driver or taken out
# next to it; returns the change in cells
proc trim_lanes {target tolerance cells} {
  set block [ord::get_db_block]
  set change 0
  foreach quadrant {WN EN WS ES} {
    set driver [$block findInst clock_lane_$quadrant]
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin $iterm
      }
    }
    set view [lane_view_latency $::env(LANE_VIEW) [get_property [sta_pin $pin] slew_max_rise]]
    set aim [expr {$target - $view}]
    while {[mean_arrival [list $pin]] > $aim + $tolerance} {
      set pad [net_driver [[$driver findITerm A] getNet]]
      if {![string match clock_pad* [$pad getName]]} break
      set before [mean_arrival [list $pin]]
      unpad_clock [$pad getName]
      incr change -1
      if {abs([mean_arrival [list $pin]] - $aim) > abs($before - $aim)} {
        incr change [llength [pad_to [list [$driver findITerm A]] [list $pin] $aim $tolerance $cells]]
        break
      }
    }
    incr change [llength [pad_to [list [$driver findITerm A]] [list $pin] $aim $tolerance $cells]]
  }
  return $change
}

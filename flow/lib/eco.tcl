# the pins of every signal net, with each instance's master and place, to find the nets that an edit touched
proc record_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# destroys the wires of the nets whose pins were added, taken away, resized or moved since the record, so that the
# router routes them again; returns the nets
proc unroute_changed_nets {record} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name pins} [record_net_pins] {
    if {[dict exists $record $name] && [dict get $record $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
  return $changed
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

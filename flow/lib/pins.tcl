# signal pin shapes as a list of port, layer and box in database units, one shape a line, so that a later layout can
# take a released one's pins exactly; the supply pins come from the power grid
proc signal_bterms {block} {
  lmap term [$block getBTerms] {
    expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}
  }
}

proc write_pin_file {file header} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "# $header"
  foreach bterm [lsort -dictionary -index 0 [lmap term [signal_bterms $block] {list [$term getName] $term}]] {
    lassign $bterm name term
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [join [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
      }
    }
  }
  close $out
}

proc place_pins_from {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set placed [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line "\t"] name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin file $file names port $name, which the design does not have"
    }
    if {![dict exists $placed $name]} {
      foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
      }
      dict set placed $name [odb::dbBPin_create $bterm]
      [dict get $placed $name] setPlacementStatus FIRM
    }
    odb::dbBox_create [dict get $placed $name] [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  close $in
  set missing [lmap bterm [signal_bterms $block] {
    expr {[dict exists $placed [$bterm getName]] ? [continue] : [$bterm getName]}
  }]
  if {[llength $missing]} {
    error "pin file $file leaves [llength $missing] ports without a pin, such as [lrange $missing 0 4]"
  }
  puts "pins: [dict size $placed] ports placed from $file"
}

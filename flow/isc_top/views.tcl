foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the views serve shift mode too, so scan_en is freed from the functional case analysis and keeps its arcs
unset_case_analysis [get_ports scan_en]

# one corner a session, so that each view keeps its own clock-to-output; its clock tree paths give the chip's clock
# distribution the engine's insertion delay at that corner
if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
}

# the supply straps on M8 and M9 are the block's pins, so those layers lose the blanket obstruction, which would
# cover the pins and leave the chip nothing to connect to
if {[info exists ::env(VIEW_LEF)]} {
  set supply_layers {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique -dictionary $supply_layers]

  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  set file [open $::env(VIEW_LEF)]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set section ""
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obstruction
    } elseif {$section ne "" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set section [expr {$layer in $supply_layers ? "supply" : "obstruction"}]
      if {$section eq "supply"} {
        incr dropped
      }
    }
    if {$section ne "supply"} {
      lappend kept $line
    }
  }
  if {$dropped != [llength $supply_layers]} {
    error "abstract: obstructions on $dropped of the supply layers $supply_layers"
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "abstract: no obstruction on the supply layers [join $supply_layers {, }]"
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
}

proc write_stage {name formats} {
  set base $::env(RESULTS_DIR)/$name
  write_db $base.odb
  if {"def" in $formats} {
    write_def $base.def
  }
  if {"verilog" in $formats} {
    write_verilog -remove_cells $::env(PHYSICAL_CELLS) $base.v
  }
}

proc report_stage {name} {
  set base $::env(REPORTS_DIR)/$name
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} \
    -digits 1 -group_path_count 10 > $base.setup.rpt
  report_checks -path_delay min -digits 1 -group_path_count 5 > $base.hold.rpt
  check_setup -verbose > $base.check_setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.drv.rpt
  report_design_area > $base.area.rpt
  report_design_area
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

proc report_cell_counts {file} {
  set counts [dict create cells 0 vt_SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE}} {
      set kind tap
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set kind filler
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
      set kind flop
    } elseif {[string match ICG* $name]} {
      set kind clock_gate
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set kind buffer
    } elseif {[string match INV* $name]} {
      set kind inverter
    } else {
      set kind logic
    }
    dict incr counts $kind
    if {$kind ni {macro tap filler} && [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
      dict incr counts vt_$flavor
      dict incr counts cells
    }
  }
  set out [open $file w]
  dict for {key value} $counts {
    puts $out "$key $value"
  }
  puts $out [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts vt_SL] / [dict get $counts cells]}]]
  close $out
  puts "cells: $counts"
}

# runs the router's rule check over the whole layout and returns its marker count; the report lists the markers
proc count_drc {report} {
  drt::check_drc -output_file $report
  set count 0
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "DRC"} {
      set count [$category getMarkerCount]
    }
  }
  return $count
}

# extraction of the routed wires, handed to the timer by its SPEF; it drops the router's patches, so a stage writes
# its database before it
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
  read_spef $spef
}

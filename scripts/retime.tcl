set ::flat_timing_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set view [setting RETIME_VIEW]
set mode [setting RETIME_MODE]
set corner [setting RETIME_CORNER]
set stem [setting RETIME_STEM]

# one level alone, read as the sign-off reads it: parasitics before the constraints and again after them, because
# the port budgets ask for clock arrivals while the constraints are read and the timer keeps the nets it reduced then
proc read_level {} {
  foreach lib [setting CHECK_LIBERTY] {
    read_liberty [input_file $lib]
  }
  read_verilog [input_file [setting RETIME_NETLIST]]
  link_design [setting RETIME_MODULE]
  report_line "design: [setting RETIME_NETLIST] as [setting RETIME_MODULE]; [sta::network_leaf_instance_count] cells"

  set spef [input_file [setting RETIME_SPEF]]
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [input_file [setting CHECK_SDC]]
  set_propagated_clock [all_clocks]
  read_spef $spef
  level_annotation
}

# the report names unannotated drivers, pins and ports alike; only those whose net has loads count
proc level_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "parasitic annotation report not understood"
    return
  }
  set loaded {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin ne "" && [fanout $pin]} {
      lappend loaded $name
    }
  }
  report_line "parasitics: $unannotated drivers without ([llength $loaded] of them with loads), $partial in part"
  if {[llength $loaded]} {
    fail "[llength $loaded] loaded nets have no parasitics, such as [join [lrange $loaded 0 4] {, }]"
  }
  if {$partial} {
    fail "$partial nets have parasitics in part only"
  }
}

proc fanout {pins} {
  set loads 0
  foreach net [get_nets -quiet -of_objects $pins] {
    if {$net eq "NULL"} continue
    incr loads [llength [sta::net_load_pins $net]]
  }
  return $loads
}

proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

# each point of a path: pin, cell, direction, arrival and, at a driver, its fanout
proc path_points {path} {
  set points {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set direction [sta::pin_direction $pin]
    set arrival [get_property $point arrival]
    set loads [expr {[$pin is_top_level_port] ? 0 : ($direction eq "output" ? [fanout $pin] : 0)}]
    lappend points [join [list [get_full_name $pin] [cell_of $pin] $direction $arrival $loads] ,]
  }
  return [join $points { }]
}

# every endpoint that misses, its worst path, one line each
proc write_paths {side file} {
  set out [open $file w]
  puts $out [join {slack endpoint end_cell startpoint start_cell points} \t]
  set count 0
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
      -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack >= 0} continue
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    puts $out [join [list $slack [get_full_name $end] [cell_of $end] [get_full_name $start] [cell_of $start] \
      [path_points $path]] \t]
    incr count
  }
  close $out
  return $count
}

if {[catch {
  if {$view eq "flat"} {
    read_flat_design
  } else {
    read_level
  }
  set_operating_conditions -analysis_type on_chip_variation

  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    report_line [format "%s %s %s %s: wns %s ps, tns %s ps, %d failing endpoints" $view $mode $corner $check \
      [ps $worst] [ps $total] $failing]
  }

  # setup at the slow corner, hold at the fast one
  set side [expr {$corner eq "FF" ? "min" : "max"}]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set written [write_paths $side $stem.paths.tsv]
  report_line "paths: $written failing $check endpoints written to $stem.paths.tsv"

  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
  puts $::details $text
} message]} {
  fail "stopped: $message"
  puts $::errorInfo
}
finish "retime $view $mode $corner"

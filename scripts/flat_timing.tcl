proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

set ::failures {}
proc fail {message} {
  lappend ::failures $message
  report_line "FAIL: $message"
}

set ::report [open [setting CHECK_REPORT] w]
set ::details [open [setting CHECK_DETAILS] w]
proc report_line {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# both levels linked flat: the lane netlist serves every lane instance, each with its own parasitics
proc read_flat_design {} {
  foreach lib [setting CHECK_LIBERTY] {
    read_liberty [input_file $lib]
  }
  read_verilog [input_file [setting CHECK_TOP_NETLIST]]
  read_verilog [input_file [setting CHECK_LANE_NETLIST]]
  link_design [setting CHECK_TOP_MODULE]

  set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == [setting CHECK_LANE_MODULE]" *] {
    get_full_name $cell
  }]]
  if {[llength $lanes] != [setting CHECK_LANES]} {
    error "[llength $lanes] instances of [setting CHECK_LANE_MODULE] in the top netlist, [setting CHECK_LANES] expected"
  }
  report_line "design: [setting CHECK_TOP_NETLIST], [setting CHECK_LANE_NETLIST] as [join $lanes {, }];\
    [sta::network_leaf_instance_count] cells"

  # port budgets count from the mean arrival of the built tree, not from the clock port
  set ::clock_tree_built 1
  read_sdc [input_file [setting CHECK_SDC]]
  set_propagated_clock [all_clocks]

  set parasitics [list {} [setting CHECK_TOP_SPEF]]
  foreach lane $lanes {
    lappend parasitics $lane [setting CHECK_LANE_SPEF]
  }
  set read 0
  foreach {path spef} $parasitics {
    if {![file readable $spef]} {
      fail "no parasitics for [expr {$path eq {} ? {the top} : $path}]: $spef is missing"
      continue
    }
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    incr read
  }
  if {$read} {
    check_annotation
  }
  return $lanes
}

# every net with a load must carry extracted parasitics, whole
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "parasitic annotation report not understood"
    return
  }
  set section none
  set loaded {}
  set in_part {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[string match "Found * partially *" $name]} {
      set section partial
      continue
    } elseif {[string match "Found *" $name]} {
      set section none
      continue
    }
    if {$name eq ""} continue
    if {$section eq "partial"} {
      lappend in_part $name
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [sta::net_load_pins $net]]} {
      lappend loaded $name
    }
  }
  report_line "parasitics: $unannotated drivers without ([llength $loaded] of them with loads), $partial in part"
  if {[llength $loaded]} {
    fail "[llength $loaded] loaded nets have no parasitics, such as [join [lrange $loaded 0 4] {, }]"
  }
  if {$partial} {
    fail "$partial nets have parasitics in part only, such as [join [lrange $in_part 0 4] {, }]"
  }
}

proc report_slack {mode corner} {
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    report_line [format "%s %s %s: wns %s ps, tns %s ps, %d failing endpoints" $mode $corner $check \
      [ps $worst] [ps $total] $failing]
    if {$failing || $worst < 0} {
      fail "$check fails at $failing endpoints in mode $mode at $corner"
      foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 20 -endpoint_path_count 1 \
          -sort_by_slack] {
        report_line [format "  %8.1f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
    }
    with_output_to_variable paths {report_checks -path_delay $side -format full_clock_expanded -digits 1}
    puts $::details $paths
  }
}

proc finish {name} {
  close $::details
  if {[llength $::failures]} {
    report_line "$name: FAIL"
    close $::report
    exit 1
  }
  report_line "$name: PASS"
  close $::report
  exit 0
}

if {[info exists ::flat_timing_procs_only]} {
  return
}

set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
if {[catch {
  read_flat_design
  report_slack $mode $corner

  # the port registers of the pixel input and the fill stream, whose hold the top repairs at their branches
  foreach group $::env(CHECK_PORT_GROUPS) {
    set pins [get_pins -quiet $group/D]
    if {![llength $pins]} {
      fail "no D pins of $group"
      continue
    }
    set setup [get_property [find_timing_paths -path_delay max -to $pins] slack]
    set hold [get_property [find_timing_paths -path_delay min -to $pins] slack]
    report_line [format "%s %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner $group $setup $hold]
  }

  # unclocked registers, unconstrained endpoints and loops
  with_output_to_variable text {check_setup -verbose}
  set text [string trim $text]
  if {$text ne ""} {
    puts $::details $text
    fail "check_setup: [lindex [split $text "\n"] 0]"
  }
} message]} {
  fail "stopped: $message"
}
finish "flat timing $mode $corner"

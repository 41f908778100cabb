proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set ::failures {}
set ::report [open [setting TIMING_REPORT] w]
proc report_line {line} {
  puts $line
  puts $::report $line
  flush $::report
}
proc fail {message} {
  lappend ::failures $message
  report_line "FAIL: $message"
}

# the layout of one level alone, both levels flat, or the block's Liberty view under a wrapper
proc read_design {how} {
  switch $how {
    layout {
      foreach lib [setting LIB_FILES] {
        read_liberty $lib
      }
      read_db [setting STAGE_INPUT]
      read_spef [setting STAGE_SPEF]
      set ::clock_tree_built 1
      read_sdc [setting SDC_FILE]
      set_propagated_clock [all_clocks]
    }
    flat {
      set ::env(CHECK_SDC) [setting SDC_FILE]
      set ::env(CHECK_REPORT) [setting TIMING_REPORT].flat
      set ::env(CHECK_DETAILS) [setting TIMING_REPORT].details
      set ::flat_timing_procs_only 1
      source scripts/flat_timing.tcl
      read_flat_design
    }
    model {
      foreach lib [setting LIB_FILES] {
        read_liberty $lib
      }
      read_verilog [setting WRAPPER]
      link_design [setting WRAPPER_TOP]
      read_sdc [setting SDC_FILE]
    }
    default {
      error "no such way to read the design: $how"
    }
  }
}

proc worst_path {side direction ports} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set port [get_property $path [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
      set worst [list $slack [get_full_name $port]]
    }
  }
  return $worst
}

if {[catch {
  read_design [setting TIMING_READ]
  report_line "design: [setting TIMING_READ], [sta::network_leaf_instance_count] cells, constraints [setting SDC_FILE]"

  # every port but the clock in exactly one group
  set grouped {}
  set table [open [setting TIMING_TABLE] w]
  puts $table "group\tdirection\tcheck\tslack_ps\tport"
  foreach {group patterns} [setting PORT_GROUPS] {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      fail "group $group matches no port"
      continue
    }
    foreach port $ports {
      lappend grouped [get_full_name $port]
    }
    foreach direction {in out} {
      set members [get_ports -quiet -filter "direction == [expr {$direction eq {in} ? {input} : {output}}]" $patterns]
      if {![llength $members]} continue
      foreach {check side} {setup max hold min} {
        set worst [worst_path $side $direction $members]
        if {$worst eq ""} {
          set worst {none -}
        }
        puts $table [join [list $group $direction $check {*}[lmap value $worst {
          expr {[string is double -strict $value] ? [format %.2f $value] : $value}
        }]] "\t"]
        report_line [format "%-14s %-3s %-5s %10s  %s" $group $direction $check \
          {*}[lreplace $worst 0 0 [expr {[lindex $worst 0] eq "none" ? "none" : [format %.2f [lindex $worst 0]]}]]]
      }
    }
  }
  close $table
  set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
  set loose {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ni {input output inout}} continue
    if {$name ni $grouped && $name ni $clock_ports} {
      lappend loose $name
    }
  }
  if {[llength $loose]} {
    fail "[llength $loose] ports in no group, such as [join [lrange $loose 0 4] {, }]"
  }
  if {[llength $grouped] != [llength [lsort -unique $grouped]]} {
    fail "some ports stand in two groups"
  }

  # pins inside that must be timed, such as the lanes' scan pins under the top
  if {[info exists ::env(THROUGH_PINS)]} {
    foreach pattern $::env(THROUGH_PINS) {
      set pins [get_pins -quiet $pattern]
      if {![llength $pins]} {
        fail "$pattern matches no pin"
        continue
      }
      foreach {check side} {setup max hold min} {
        set worst ""
        foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq ""} {
          fail "no $check path through $pattern"
        } else {
          report_line [format "through %-20s %-5s %10.2f  (%d pins)" $pattern $check $worst [llength $pins]]
        }
      }
    }
  }

  # no unconstrained port or endpoint, no unclocked register; the outputs that the interface ties low have no arc
  # in a timing view, so there they must be exactly the unconstrained ends
  with_output_to_variable text {check_setup -verbose}
  set text [string trim $text]
  set tied {}
  if {[info exists ::env(TIED_OUTPUTS)]} {
    set tied [lsort $::env(TIED_OUTPUTS)]
  }
  if {[llength $tied] && [regexp {^Warning: There are (\d+) unconstrained endpoints\.\s+(.*)$} $text -> count ends]
      && [lsort [regexp -all -inline {\S+} $ends]] eq $tied && $count == [llength $tied]} {
    report_line "tied outputs without arcs: [join $tied { }]"
  } elseif {$text ne ""} {
    report_line $text
    fail "check_setup: [lindex [split $text "\n"] 0]"
  }
} message]} {
  fail "stopped: $message"
}

set name "port timing [setting TIMING_NAME]"
if {[llength $::failures]} {
  report_line "$name: FAIL"
  exit 1
}
report_line "$name: PASS"
exit 0

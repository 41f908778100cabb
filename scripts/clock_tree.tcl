set ::flat_timing_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc limit {name} {
  set value [setting $name]
  if {![string is double -strict $value]} {
    error "$name is not a number: $value"
  }
  return $value
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc check_limit {what value limit} {
  set line [format "%-44s %8.1f ps  (limit %s)" $what $value $limit]
  if {$value > $limit} {
    fail $line
  } else {
    report_line $line
  }
}

set corner [setting CHECK_CORNER]
if {[catch {
  set lanes [read_flat_design]

  # tree figures are nominal, so the derates of the constraints come off
  unset_timing_derate

  set clock [setting CHECK_CLOCK_PORT]
  set source [get_property [get_ports $clock] arrival_max_rise]

  # every register and memory clock pin; clock gates are part of the tree
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked $name
      continue
    }
    set level top
    foreach lane $lanes {
      if {[string first "$lane/" $name] == 0} {
        set level $lane
        break
      }
    }
    dict lappend arrivals $level [list [expr {$arrival - $source}] $name]
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins see no clock, such as [lrange $unclocked 0 4]"
  }
  foreach level [concat top $lanes] {
    if {![dict exists $arrivals $level]} {
      error "no clock pins found in $level"
    }
  }

  set all [lsort -real -index 0 [concat {*}[dict values $arrivals]]]
  set times [lmap sink $all {lindex $sink 0}]
  report_line [format "clock tree at %s: %d sinks from port %s, %s" $corner [llength $all] $clock \
    [join [lmap level [concat top $lanes] {format "%s %d" $level [llength [dict get $arrivals $level]]}] {, }]]
  report_line [format "earliest %8.1f ps  %s" {*}[lindex $all 0]]
  report_line [format "latest   %8.1f ps  %s" {*}[lindex $all end]]

  check_limit "insertion, both levels" [lindex $times end] [limit CHECK_INSERTION_MAX_PS]
  check_limit "skew, both levels" [spread $times] [limit CHECK_SKEW_MAX_PS]

  set top_times [lmap sink [dict get $arrivals top] {lindex $sink 0}]
  set top_mean [mean $top_times]
  report_line [format "%-44s %8.1f ps" "mean arrival, top" $top_mean]
  check_limit "skew among the top's own sinks" [spread $top_times] [limit CHECK_TOP_SKEW_MAX_PS]
  foreach lane $lanes {
    set lane_times [lmap sink [dict get $arrivals $lane] {lindex $sink 0}]
    set lane_mean [mean $lane_times]
    report_line [format "%-44s %8.1f ps" "mean arrival, $lane" $lane_mean]
    check_limit "skew inside $lane" [spread $lane_times] [limit CHECK_LANE_SKEW_MAX_PS]
    check_limit "mean of $lane against the top's" [expr {abs($lane_mean - $top_mean)}] [limit CHECK_LANE_OFFSET_MAX_PS]
  }

  # every sink, for a look at where the spread comes from
  foreach sink $all {
    puts $::details [format "%8.1f  %s" {*}$sink]
  }
} message]} {
  fail "stopped: $message"
}
finish "clock tree $corner"

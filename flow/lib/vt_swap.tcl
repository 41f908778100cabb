# a threshold swap on the paths that still miss setup: on each failing path the slowest stages go to their twin of
# the faster threshold until the expected gain covers the miss, and rounds repeat until none fails; sequential
# cells and cells that the kit bars keep their threshold
proc vt_twin {master suffix kit_barred} {
  if {![regsub {_ASAP7_75t_[A-Z]+$} $master $suffix twin] || $twin eq $master} {
    return ""
  }
  foreach bar $kit_barred {
    if {[string match $bar $twin]} {
      return ""
    }
  }
  set cells [get_lib_cells -quiet */$twin]
  if {![llength $cells]} {
    return ""
  }
  return [lindex $cells 0]
}

proc vt_swap_repair {suffix kit_barred margin gain rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} {
      break
    }
    set done [dict create]
    foreach end $ends {
      set need [expr {$margin - [get_property $end slack]}]
      set stages {}
      set previous ""
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && $previous ne "" && [lindex $previous 0] eq [get_full_name $cell]} {
          lappend stages [list [get_full_name $cell] [expr {$arrival - [lindex $previous 1]}]]
        }
        set previous [list [expr {$cell eq "" ? "" : [get_full_name $cell]}] $arrival]
      }
      foreach stage [lsort -real -decreasing -index 1 $stages] {
        if {$need <= 0} {
          break
        }
        lassign $stage name delay
        if {[dict exists $done $name]} {
          set need [expr {$need - $gain * $delay}]
          continue
        }
        set cell [get_cells $name]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_sequential]} {
          continue
        }
        set twin [vt_twin [get_name $master] $suffix $kit_barred]
        if {$twin eq ""} {
          continue
        }
        replace_cell $cell $twin
        dict set done $name 1
        set need [expr {$need - $gain * $delay}]
      }
    }
    puts [format "threshold swap round %d: %d failing ends, %d cells swapped" $round [llength $ends] [dict size $done]]
    incr total [dict size $done]
    if {![dict size $done]} {
      break
    }
  }
  puts [format "threshold swap: %d cells to %s" $total $suffix]
  report_worst_slack -max -digits 1
}

set ::flat_timing_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# lane port groups; every lane port but the clock belongs to exactly one
set lane_groups {
  "read request" {rd_valid rd_slot rd_group[*]}
  "read return" {rd_data[*]}
  "write-back" {wr_valid wr_slot wr_group[*] wr_data[*]}
  "pixel in" {pix_in_*}
  "pixel out" {pix_out_*}
  "configuration" {cfg_*}
  "reset and scan" {rst_n scan_en scan_in[*] scan_out[*]}
}

# the engine's interfaces, as the top's constraints budget them
set top_groups {
  "pixel input" {pix_in_*}
  "pixel output" {pix_out_*}
  "fill" {fill_*}
  "drain" {drain_*}
  "reset" {rst_n}
  "scan" {scan_en scan_in[*] scan_out[*]}
}

# port patterns as the constraints read them: brackets are part of the name, and only * and ? are wild
proc matches {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

proc group_of {groups name} {
  set found {}
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[matches $pattern $name]} {
        lappend found $group
        break
      }
    }
  }
  return $found
}

# the SDC commands as they are written, each with its line: a stand-in interpreter records the clock and the port
# delays and refuses any command it does not know, so a new kind of line stops the table instead of going unread
proc read_constraints {sdc} {
  set reader [interp create]
  $reader eval {
    set ::records {}
    proc record {kind values} {
      for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::sdc} {
          lappend ::records [list $kind [dict get $frame line] $values]
          return
        }
      }
      error "no line for $kind"
    }
    proc get_ports {args} { return [list ports [lindex $args end]] }
    proc get_clocks {args} { return [list clocks [lindex $args end]] }
    proc get_lib_cells {args} { return [list cells [lindex $args end]] }
    proc get_cells {args} { return [list cells [lindex $args end]] }
    proc get_pins {args} { return [list pins [lindex $args end]] }
    proc get_nets {args} { return [list nets [lindex $args end]] }
    proc all_inputs {} { return {ports {all inputs}} }
    proc all_outputs {} { return {ports {all outputs}} }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    rename source read_file
    proc source {file} {}
    foreach command {set_case_analysis set_timing_derate set_driving_cell set_load} {
      proc $command {args} {}
    }
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
      proc $command {args} "record exception [list [list command $command]]"
    }
    proc create_clock {args} {
      record clock [dict create period [lindex $args [lsearch -exact $args -period]+1]]
    }
    proc set_clock_uncertainty {args} {
      record uncertainty [dict create [expr {"-hold" in $args ? "hold" : "setup"}] [lindex $args end-1]]
    }
    proc port_delay {direction arguments} {
      set sides {max min}
      set positional {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -max { set sides max }
          -min { set sides min }
          -clock - -reference_pin { incr index }
          -add_delay - -rise - -fall - -clock_fall {}
          default { lappend positional $word }
        }
      }
      if {[llength $positional] != 2 || [lindex $positional 1 0] ne "ports"} {
        error "port delay not understood: $arguments"
      }
      lassign $positional delay ports
      foreach side $sides {
        record delay [dict create direction $direction side $side delay $delay patterns [lindex $ports 1]]
      }
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
  }
  $reader eval [list proc unknown {args} {error "command not understood: [lindex $args 0]"}]
  $reader eval [list set ::sdc [file normalize $sdc]]
  if {[catch {$reader eval [list read_file [file normalize [input_file $sdc]]]} message]} {
    interp delete $reader
    error "$sdc: $message"
  }
  set records [$reader eval {set ::records}]
  interp delete $reader
  return $records
}

# the delay that the constraints set on a port, by its last matching line
proc port_budget {records direction side name} {
  set found {}
  foreach record $records {
    lassign $record kind line values
    if {$kind ne "delay" || [dict get $values direction] ne $direction || [dict get $values side] ne $side} continue
    foreach pattern [dict get $values patterns] {
      if {[matches $pattern $name]} {
        set found [list [dict get $values delay] $line]
      }
    }
  }
  return $found
}

proc record_of {records kind} {
  return [lsearch -all -inline -index 0 $records $kind]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e12}]
}

# worst values of a table cell, each kept with the bit that gave it
proc keep_worst {cell key value bit} {
  upvar $cell store
  if {![dict exists $store $key] || $value < [lindex [dict get $store $key] 0]} {
    dict set store $key [list $value $bit]
  }
}

proc pin_value {pin property} {
  set value [get_property $pin $property]
  return [expr {[finite $value] ? $value : ""}]
}

proc is_inside {pin lane} {
  return [expr {[string first "$lane/" [get_full_name $pin]] == 0}]
}

# one bit across the lane's edge: the lane's side and the top's side of its worst setup and hold paths, split at
# the budget's point in time; the boundary is the top's pin next to the edge, so the short net that crosses it is
# counted with the lane
proc measure_bit {lane pin direction setup_point hold_point} {
  set net [sta::Pin_net $pin]
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  set inside_drivers {}
  set outside_drivers {}
  foreach driver [sta::net_driver_pins $net] {
    lappend [expr {[is_inside $driver $lane] ? "inside_drivers" : "outside_drivers"}] $driver
  }
  set inside_loads {}
  set outside_loads {}
  foreach load [sta::net_load_pins $net] {
    lappend [expr {[is_inside $load $lane] ? "inside_loads" : "outside_loads"}] $load
  }
  set result {}
  foreach {check side point} [list setup max $setup_point hold min $hold_point] {
    foreach transition {rise fall} {
      if {$direction eq "output"} {
        foreach load $outside_loads {
          set arrival [pin_value $load arrival_${side}_$transition]
          set slack [pin_value $load slack_${side}_$transition]
          if {$arrival eq "" || $slack eq ""} continue
          set lane_part [expr {$check eq "setup" ? $point - $arrival : $arrival - $point}]
          dict lappend result $check [list $lane_part [expr {$slack - $lane_part}]]
          if {$check eq "setup"} {
            foreach driver $inside_drivers {
              set start [pin_value $driver arrival_${side}_$transition]
              if {$start ne ""} {
                dict lappend result crossing [expr {$arrival - $start}]
              }
            }
          }
        }
      } else {
        foreach driver $outside_drivers {
          set arrival [pin_value $driver arrival_${side}_$transition]
          if {$arrival eq ""} continue
          set top_part [expr {$check eq "setup" ? $point - $arrival : $arrival - $point}]
          foreach load $inside_loads {
            set slack [pin_value $load slack_${side}_$transition]
            if {$slack eq ""} continue
            dict lappend result $check [list [expr {$slack - $top_part}] $top_part]
            if {$check eq "setup"} {
              set end [pin_value $load arrival_${side}_$transition]
              if {$end ne ""} {
                dict lappend result crossing [expr {$end - $arrival}]
              }
            }
          }
        }
      }
    }
  }
  return $result
}

# registers behind the engine's inputs and in front of its outputs, found through wires and logic; the walk follows
# nets into the lanes, where the timer's own fanout search stops
proc is_logic {instance} {
  set cell [get_property $instance liberty_cell]
  if {$cell eq "" || $cell eq "NULL"} {
    return 0
  }
  foreach kind {is_sequential is_macro is_memory} {
    if {[get_property $cell $kind]} {
      return 0
    }
  }
  return 1
}

proc port_registers {port direction clock_pins} {
  set onward [expr {$direction eq "input" ? "output" : "input"}]
  set registers {}
  set seen {}
  set queue [list [sta::get_port_pin $port]]
  while {[llength $queue]} {
    set next {}
    foreach pin $queue {
      set net [expr {[sta::Pin_is_top_level_port $pin] ? [get_nets -of_objects $pin] : [sta::Pin_net $pin]}]
      if {$net eq "NULL" || $net eq ""} continue
      set others [expr {$direction eq "input" ? [sta::net_load_pins $net] : [sta::net_driver_pins $net]}]
      foreach other $others {
        set name [get_full_name $other]
        if {[dict exists $seen $name] || [sta::Pin_is_top_level_port $other]} continue
        dict set seen $name 1
        set instance [sta::Pin_instance $other]
        set instance_name [get_full_name $instance]
        if {[dict exists $clock_pins $instance_name]} {
          dict set registers $instance_name [dict get $clock_pins $instance_name]
        } elseif {[is_logic $instance]} {
          lappend next {*}[get_pins -of_objects $instance -filter "direction == $onward"]
        }
      }
    }
    set queue $next
  }
  return $registers
}

proc ps_text {value} {
  return [format %.1f $value]
}

set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE]
if {[catch {
  set lanes [read_flat_design]
  set lane_sdc [setting DOC_LANE_SDC]
  set lane_records [read_constraints $lane_sdc]
  set top_records [read_constraints [setting CHECK_SDC]]

  set periods [lsort -unique [lmap record [concat [record_of $lane_records clock] [record_of $top_records clock]] {
    dict get [lindex $record 2] period
  }]]
  if {[llength $periods] != 1} {
    error "the lane's and the top's constraints give the periods [join $periods {, }]"
  }
  set period [lindex $periods 0]
  set reference [mean_clock_arrival [setting CHECK_CLOCK_PORT]]
  if {![finite $reference] || $reference <= 0} {
    error "no mean clock arrival ($reference)"
  }
  report_line [format "mean clock arrival at the registers, both levels: %.1f ps; period %s ps" $reference $period]

  set table [open [setting CHECK_TABLE] w]
  puts $table "corner\t$corner"
  puts $table "mode\t$mode"
  puts $table "period\t$period"
  puts $table "reference\t[ps_text $reference]"
  foreach record [concat [record_of $top_records clock] [record_of $top_records uncertainty]] {
    lassign $record kind line values
    puts $table "top_line\t$kind\t[setting CHECK_SDC]:$line\t[join [dict values $values]]"
  }

  # the lane's ports, grouped, with the budgets that the lane's constraints give them
  set first [lindex $lanes 0]
  set ports {}
  set budgets {}
  foreach pin [get_pins $first/*] {
    set name [string range [get_full_name $pin] [string length $first/] end]
    if {$name eq [setting CHECK_CLOCK_PORT]} continue
    set group [group_of $lane_groups $name]
    if {[llength $group] != 1} {
      error "lane port $name lies in [expr {[llength $group] ? [join $group { and }] : {no group}}]"
    }
    set group [lindex $group 0]
    set direction [get_property $pin direction]
    set setup [port_budget $lane_records $direction max $name]
    set hold [port_budget $lane_records $direction min $name]
    if {![llength $setup] || ![llength $hold]} {
      error "$lane_sdc sets no [expr {[llength $setup] ? {-min} : {-max}}] $direction delay on $name"
    }
    if {![finite [lindex $setup 0]] || ![finite [lindex $hold 0]]} {
      error "$lane_sdc gives $name the delays [lindex $setup 0] and [lindex $hold 0]"
    }
    dict lappend ports $group [list $name $direction [lindex $setup 0] [lindex $hold 0]]
    dict set budgets [list $group $direction [lindex $setup 0] [lindex $setup 1] [lindex $hold 0] [lindex $hold 1]] 1
  }
  foreach key [dict keys $budgets] {
    lassign $key group direction delay line hold_delay hold_line
    puts $table [join [list budget $group $direction $delay $hold_delay $lane_sdc:$line $lane_sdc:$hold_line] "\t"]
  }

  set crossing 0.0
  foreach group [dict keys $lane_groups] {
    if {![dict exists $ports $group]} {
      error "no lane port in group $group"
    }
    foreach lane $lanes {
      set worst {}
      set timed 0
      set bits 0
      foreach port [dict get $ports $group] {
        lassign $port name direction delay hold_delay
        incr bits
        set pin [get_pins -quiet $lane/$name]
        if {$pin eq ""} {
          error "$lane has no pin $name"
        }
        if {$direction eq "output"} {
          set setup_point [expr {$reference + $period - $delay}]
          set hold_point [expr {$reference - $hold_delay}]
        } else {
          set setup_point [expr {$reference + $delay}]
          set hold_point [expr {$reference + $hold_delay}]
        }
        set measured [measure_bit $lane $pin $direction $setup_point $hold_point]
        if {![dict exists $measured setup] || ![dict exists $measured hold]} continue
        incr timed
        foreach check {setup hold} {
          foreach pair [dict get $measured $check] {
            lassign $pair lane_part top_part
            keep_worst worst ${check}_lane $lane_part $name
            keep_worst worst ${check}_top $top_part $name
            keep_worst worst ${check}_flat [expr {$lane_part + $top_part}] $name
          }
        }
        if {[dict exists $measured crossing]} {
          set crossing [tcl::mathfunc::max $crossing {*}[dict get $measured crossing]]
        }
      }
      if {!$timed} {
        fail "$group: $lane has no timed bit of $bits"
        continue
      }
      set values {}
      foreach key {setup_lane setup_top setup_flat hold_lane hold_top hold_flat} {
        lappend values [ps_text [lindex [dict get $worst $key] 0]] [lindex [dict get $worst $key] 1]
      }
      puts $table [join [concat [list lane $group $lane $bits $timed] $values] "\t"]
      report_line [format "%-15s %-8s %3d of %3d bits timed; setup lane %7.1f, top %7.1f; hold lane %7.1f,\
        top %7.1f ps" \
        $group $lane $timed $bits {*}[lmap key {setup_lane setup_top hold_lane hold_top} {
          lindex [dict get $worst $key] 0
        }]]
    }
  }
  puts $table "crossing\t[ps_text $crossing]"
  report_line [format "longest net across a lane's edge: %.1f ps" $crossing]

  # the engine's ports: the slack of its own part, and the clock at its port registers, midway between early and late
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [sta::Pin_instance $pin]] $pin
  }
  set source [get_property [get_ports [setting CHECK_CLOCK_PORT]] arrival_max_rise]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ne [setting CHECK_CLOCK_PORT] && [llength [group_of $top_groups $name]] != 1} {
      error "top port $name lies in [llength [group_of $top_groups $name]] groups, not one"
    }
  }
  set all_registers {}
  set top_budgets {}
  foreach group [dict keys $top_groups] {
    set worst {}
    set bits 0
    set timed 0
    set registers {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {[group_of $top_groups $name] ne [list $group]} continue
      incr bits
      set direction [get_property $port direction]
      set setup [port_budget $top_records $direction max $name]
      set hold [port_budget $top_records $direction min $name]
      if {[llength $setup] && [llength $hold]} {
        set sdc [setting CHECK_SDC]
        dict set top_budgets [list $group $direction [lindex $setup 0] [lindex $hold 0] $sdc:[lindex $setup 1] \
          $sdc:[lindex $hold 1]] 1
      }
      set setup [pin_value $port slack_max]
      set hold [pin_value $port slack_min]
      if {$setup eq "" || $hold eq ""} continue
      incr timed
      keep_worst worst setup $setup $name
      keep_worst worst hold $hold $name
      set registers [dict merge $registers [port_registers $port $direction $clock_pins]]
    }
    if {!$timed || ![dict size $registers]} {
      fail "$group: no timed port of $bits, or no port register"
      continue
    }
    set times [lmap pin [dict values $registers] {
      set early [pin_value $pin arrival_min_rise]
      set late [pin_value $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} {
        error "no clock arrival at [get_full_name $pin]"
      }
      expr {($early + $late) / 2 - $source}
    }]
    set all_registers [dict merge $all_registers $registers]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $table [join [list top $group $bits $timed [ps_text [lindex [dict get $worst setup] 0]] \
      [lindex [dict get $worst setup] 1] [ps_text [lindex [dict get $worst hold] 0]] [lindex [dict get $worst hold] 1] \
      [dict size $registers] [ps_text $mean] [ps_text $low] [ps_text $high]] "\t"]
    report_line [format "%-13s %3d of %3d ports timed; setup %7.1f, hold %7.1f ps; %4d registers,\
      clock %.1f ps (%.1f to %.1f)" \
      $group $timed $bits [lindex [dict get $worst setup] 0] [lindex [dict get $worst hold] 0] [dict size $registers] \
      $mean $low $high]
  }
  foreach key [dict keys $top_budgets] {
    puts $table [join [concat top_budget $key] "\t"]
  }
  set times [lmap pin [dict values $all_registers] {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $source}
  }]
  puts $table [join [list registers [llength $times] [ps_text [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
    [ps_text [tcl::mathfunc::min {*}$times]] [ps_text [tcl::mathfunc::max {*}$times]]] "\t"]

  puts $table "end"
  close $table
} message]} {
  fail "stopped: $message"
}

# a table is left only when every group was measured
if {[llength $::failures]} {
  catch {close $table}
  file delete -force [setting CHECK_TABLE]
}
finish "boundary slack $corner"

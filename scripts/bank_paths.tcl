# the table over both corners needs no timer, so it runs in plain tclsh
if {[lindex $argv 0] eq "table"} {
  lassign $argv - output
  set pairs {}
  set corners {}
  foreach file [lrange $argv 2 end] {
    if {![file readable $file]} {
      puts "bank paths: FAIL, missing input $file"
      exit 1
    }
    set channel [open $file]
    set corner ""
    while {[gets $channel line] >= 0} {
      set fields [split $line "\t"]
      if {[lindex $fields 0] eq "corner"} {
        set corner [lindex $fields 1]
        continue
      }
      if {[llength $fields] != 7 || [lindex $fields 0] eq "lane"} continue
      lassign $fields lane bank stages request_setup request_hold return_setup return_hold
      dict set pairs [list $lane $bank] $corner [list $stages $request_setup $request_hold $return_setup $return_hold]
    }
    close $channel
    if {$corner eq ""} {
      puts "bank paths: FAIL, $file names no corner"
      exit 1
    }
    lappend corners $corner
  }

  proc worst {values} {
    set numbers [lmap value $values {expr {[string is double -strict $value] ? $value : [continue]}}]
    if {[llength $numbers] != [llength $values]} {
      return "n/a"
    }
    return [format %+.0f [tcl::mathfunc::min {*}$numbers]]
  }

  set lanes [lsort -dictionary -unique [lmap key [dict keys $pairs] {lindex $key 0}]]
  set banks [lsort -integer -unique [lmap key [dict keys $pairs] {lindex $key 1}]]
  set out [open $output w]
  puts $out ".. list-table:: Lane-to-bank reads: register stages, then the worst setup and hold slack in ps of the\
    request path and of the return path at [join $corners { and }], from flat timing of the final netlists"
  puts $out "   :header-rows: 1"
  puts $out "   :stub-columns: 1"
  puts $out ""
  puts $out "   * - Lane"
  foreach bank $banks {
    puts $out "     - Bank $bank"
  }
  foreach lane $lanes {
    puts $out "   * - ``$lane``"
    foreach bank $banks {
      set stages {}
      set slacks {{} {} {} {}}
      foreach corner $corners {
        if {![dict exists $pairs [list $lane $bank] $corner]} {
          lappend stages n/a
          set slacks [lmap list $slacks {concat $list n/a}]
          continue
        }
        set values [dict get $pairs [list $lane $bank] $corner]
        lappend stages [lindex $values 0]
        set slacks [lmap list $slacks value [lrange $values 1 end] {concat $list [list $value]}]
      }
      set stages [lsort -unique $stages]
      set stages [expr {[llength $stages] == 1 ? $stages : [join $stages /]}]
      lassign [lmap list $slacks {worst $list}] request_setup request_hold return_setup return_hold
      puts $out "     - $stages, $request_setup/$request_hold, $return_setup/$return_hold"
    }
  }
  close $out
  puts "bank paths: table of [llength $lanes] lanes by [llength $banks] banks in $output"
  exit 0
}

set ::flat_timing_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# register, memory, clock gate or logic, by library cell
proc cell_kind {instance} {
  set cell [get_property $instance ref_name]
  if {![info exists ::kinds($cell)]} {
    set library_cell [get_property $instance liberty_cell]
    if {$library_cell eq "" || $library_cell eq "NULL"} {
      error "no library cell for [get_full_name $instance] ($cell)"
    }
    if {[get_property $library_cell is_clock_gate]} {
      set ::kinds($cell) gate
    } elseif {[get_property $library_cell is_memory] || [get_property $library_cell is_macro]} {
      set ::kinds($cell) memory
    } elseif {[get_property $library_cell is_sequential]} {
      set ::kinds($cell) register
    } else {
      set ::kinds($cell) logic
    }
  }
  return $::kinds($cell)
}

# the scan path is no data path
set ::scan_pins {SI SE}

proc is_data_pin {pin} {
  set port [sta::Pin_liberty_port $pin]
  if {$port eq "NULL" || [get_property $port is_clock] || [get_property $port is_register_clock]} {
    return 0
  }
  return [expr {[get_name $port] ni $::scan_pins}]
}

proc pins_of {instance direction} {
  return [get_pins -of_objects $instance -filter "direction == $direction"]
}

# registers and memories whose data pins the given driver pins reach through wires and logic; the walk follows
# each net across the lane boundary, which the tool's own fanout search stops at
proc reach_forward {pins} {
  set found {}
  set seen {}
  set queue $pins
  while {[llength $queue]} {
    set next {}
    foreach pin $queue {
      set net [sta::Pin_net $pin]
      if {$net eq "NULL" || $net eq ""} continue
      foreach load [sta::net_load_pins $net] {
        set name [get_full_name $load]
        if {[dict exists $seen $name] || [sta::Pin_is_top_level_port $load]} continue
        dict set seen $name 1
        set instance [sta::Pin_instance $load]
        switch [cell_kind $instance] {
          logic {
            lappend next {*}[pins_of $instance output]
          }
          register - memory {
            if {[is_data_pin $load]} {
              dict lappend found $instance $name
            }
          }
        }
      }
    }
    set queue $next
  }
  return $found
}

# registers and memories that drive the given data pins through wires and logic
proc reach_backward {pins} {
  set found {}
  set seen {}
  set queue $pins
  while {[llength $queue]} {
    set next {}
    foreach pin $queue {
      set net [sta::Pin_net $pin]
      if {$net eq "NULL" || $net eq ""} continue
      foreach driver [sta::net_driver_pins $net] {
        set name [get_full_name $driver]
        if {[dict exists $seen $name] || [sta::Pin_is_top_level_port $driver]} continue
        dict set seen $name 1
        set instance [sta::Pin_instance $driver]
        switch [cell_kind $instance] {
          logic {
            lappend next {*}[pins_of $instance input]
          }
          register - memory {
            dict set found $instance 1
          }
        }
      }
    }
    set queue $next
  }
  return [dict keys $found]
}

proc data_pins {instances} {
  set pins {}
  foreach instance $instances {
    foreach pin [pins_of $instance input] {
      if {[is_data_pin $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# register stages outward from a set of instances, each stage holding what the one before reaches first;
# a target, given by its pins, counts as reached at the first stage that reaches one of them
proc stages_forward {start targets depth_limit} {
  set layers [list $start]
  set seen {}
  foreach instance $start {
    dict set seen $instance 1
  }
  set depth {}
  for {set level 1} {$level <= $depth_limit && [dict size $depth] < [dict size $targets]} {incr level} {
    set outputs {}
    foreach instance [lindex $layers end] {
      lappend outputs {*}[pins_of $instance output]
    }
    set reached [reach_forward $outputs]
    set reached_pins {}
    foreach pin [concat {*}[dict values $reached]] {
      dict set reached_pins $pin 1
    }
    dict for {target pins} $targets {
      if {[dict exists $depth $target]} continue
      foreach pin $pins {
        if {[dict exists $reached_pins [get_full_name $pin]]} {
          dict set depth $target $level
          break
        }
      }
    }
    set layer {}
    foreach instance [dict keys $reached] {
      if {![dict exists $seen $instance]} {
        dict set seen $instance 1
        lappend layer $instance
      }
    }
    lappend layers $layer
  }
  return [list $layers $depth]
}

# stages backward from data pins: stage 1 drives the pins, stage 2 drives stage 1, and so on
proc stages_backward {pins depth} {
  set layers [list {}]
  set frontier_pins $pins
  for {set level 1} {$level <= $depth} {incr level} {
    set layer [reach_backward $frontier_pins]
    lappend layers $layer
    set frontier_pins [data_pins $layer]
  }
  return $layers
}

proc common {first second} {
  set members {}
  foreach item $second {
    dict set members $item 1
  }
  return [lmap item $first {expr {[dict exists $members $item] ? $item : [continue]}}]
}

proc worst_path_slack {from to side} {
  if {![llength $from] || ![llength $to]} {
    return n/a
  }
  set paths [find_timing_paths -from $from -to $to -path_delay $side \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return n/a
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# worst setup and hold over the stages of one chain; the last stage ends at the given pins
proc chain_slack {chain end_pins} {
  set result {}
  foreach side {max min} {
    set worst {}
    for {set level 0} {$level < [llength $chain] - 1} {incr level} {
      set to [expr {$level == [llength $chain] - 2 ? $end_pins : [data_pins [lindex $chain $level+1]]}]
      set slack [worst_path_slack [lindex $chain $level] $to $side]
      if {$slack eq "n/a"} {
        return {n/a n/a}
      }
      lappend worst $slack
    }
    lappend result [format %.1f [tcl::mathfunc::min {*}$worst]]
  }
  return $result
}

proc bank_index {name} {
  if {![regexp {g_bank\[(\d+)\]} $name -> index]} {
    error "no bank index in $name"
  }
  return $index
}

set corner [setting CHECK_CORNER]
set depth_limit 12
if {[catch {
  set lanes [read_flat_design]

  set banks [lsort -command {apply {{a b} {expr {[bank_index [get_full_name $a]] - [bank_index [get_full_name $b]]}}}} \
    [get_cells -filter "ref_name == [setting CHECK_BANK_MODULE]" *]]
  if {[llength $banks] != [setting CHECK_BANKS]} {
    error "[llength $banks] instances of [setting CHECK_BANK_MODULE], [setting CHECK_BANKS] expected"
  }
  set address_pins {}
  foreach bank $banks {
    set pins [lmap pin [pins_of $bank input] {
      expr {[string match "[setting CHECK_BANK_ADDRESS]*" [get_name $pin]] ? $pin : [continue]}
    }]
    if {![llength $pins]} {
      error "[get_full_name $bank] has no [setting CHECK_BANK_ADDRESS] pins"
    }
    dict set address_pins $bank $pins
  }

  # each lane's read request registers, behind rd_valid, rd_slot and rd_group, and its rd_data registers
  foreach lane $lanes {
    set request [get_fanin -to [get_pins [list $lane/rd_valid $lane/rd_slot $lane/rd_group*]] -startpoints_only]
    dict set requests $lane [lsort -unique [lmap pin $request {sta::Pin_instance $pin}]]
    set capture [get_fanout -from [get_pins $lane/rd_data*] -endpoints_only]
    set capture [lmap pin $capture {expr {[is_data_pin $pin] ? $pin : [continue]}}]
    dict set capture_pins $lane $capture
    dict set captures $lane [lsort -unique [lmap pin $capture {sta::Pin_instance $pin}]]
    report_line "$lane: [llength [dict get $requests $lane]] request registers, [llength [dict get $captures $lane]]\
      rd_data registers"
    if {![llength [dict get $requests $lane]] || ![llength [dict get $captures $lane]]} {
      error "$lane has no request or no rd_data registers"
    }
  }

  # request: lane to each bank's address pins; return: bank to each lane's rd_data registers
  foreach lane $lanes {
    dict set forward $lane [stages_forward [dict get $requests $lane] $address_pins $depth_limit]
  }
  foreach bank $banks {
    dict set returns $bank [stages_forward [list $bank] $capture_pins $depth_limit]
  }

  set wrong_stages {}
  set untimed {}
  set negative {}
  set table [open [setting CHECK_TABLE] w]
  puts $table "corner\t$corner"
  puts $table "lane\tbank\tstages\trequest_setup\trequest_hold\treturn_setup\treturn_hold"
  set counts {}
  foreach lane $lanes {
    lassign [dict get $forward $lane] request_layers request_depth
    set longest [tcl::mathfunc::max 0 {*}[lmap bank $banks {
      set depth [lindex [dict get $returns $bank] 1]
      expr {[dict exists $depth $lane] ? [dict get $depth $lane] : 0}
    }]]
    set capture_layers [stages_backward [dict get $capture_pins $lane] $longest]
    foreach bank $banks {
      set b [bank_index [get_full_name $bank]]
      lassign [dict get $returns $bank] return_layers return_depth
      if {![dict exists $request_depth $bank] || ![dict exists $return_depth $lane]} {
        lappend wrong_stages "$lane bank $b (not joined within $depth_limit)"
        puts $table "$lane\t$b\tn/a\tn/a\tn/a\tn/a\tn/a"
        continue
      }
      set out [dict get $request_depth $bank]
      set back [dict get $return_depth $lane]
      set stages [expr {$out + $back}]
      lappend counts $stages

      # the registers on the shortest chains, from both ends
      set bank_layers [stages_backward [dict get $address_pins $bank] $out]
      set request_chain {}
      for {set level 0} {$level < $out} {incr level} {
        lappend request_chain [common [lindex $request_layers $level] [lindex $bank_layers $out-$level]]
      }
      lappend request_chain [list $bank]
      set return_chain [list [list $bank]]
      for {set level 1} {$level < $back} {incr level} {
        lappend return_chain [common [lindex $return_layers $level] [lindex $capture_layers $back-$level]]
      }
      lappend return_chain [dict get $captures $lane]

      lassign [chain_slack $request_chain [dict get $address_pins $bank]] request_setup request_hold
      lassign [chain_slack $return_chain [dict get $capture_pins $lane]] return_setup return_hold
      puts $table "$lane\t$b\t$stages\t$request_setup\t$request_hold\t$return_setup\t$return_hold"
      report_line [format "%s bank %d: %d stages (%d out, %d back), request %s/%s ps, return %s/%s ps, chain %s" \
        $lane $b $stages $out $back $request_setup $request_hold $return_setup $return_hold \
        [join [lmap layer [concat [lrange $request_chain 0 end-1] $return_chain] {llength $layer}] -]]
      if {$stages != [setting CHECK_BANK_STAGES]} {
        lappend wrong_stages "$lane bank $b"
      }
      foreach {what slack} [list "request setup" $request_setup "request hold" $request_hold \
          "return setup" $return_setup "return hold" $return_hold] {
        if {![string is double -strict $slack]} {
          lappend untimed "$lane bank $b $what"
        } elseif {$slack < 0} {
          lappend negative [list $slack "$lane bank $b $what"]
        }
      }
    }
  }
  report_line "register stages over all pairs: [join [lsort -unique $counts] {, }]"
  if {[llength $wrong_stages]} {
    fail "[llength $wrong_stages] pairs take other than [setting CHECK_BANK_STAGES] register stages:\
      [join [lrange $wrong_stages 0 7] {, }]"
  }
  if {[llength $untimed]} {
    fail "[llength $untimed] paths are not timed, such as [join [lrange $untimed 0 3] {, }]"
  }
  if {[llength $negative]} {
    set negative [lsort -real -index 0 $negative]
    fail "[llength $negative] negative slacks over the pairs, the worst\
      [join [lmap item [lrange $negative 0 3] {format "%.1f ps (%s)" {*}$item}] {, }]"
  }
  close $table
} message]} {
  fail "stopped: $message"
}
finish "bank paths $corner"

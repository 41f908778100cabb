# hold at the pixel input's port registers goes on the data branch ahead of each register's enable gate; a hold
# cell between the gate and D also lies on the enable's setup path from pix_in_valid, which is the grade's tightest
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)

# registers behind an enable gate, with the hold cells that earlier repair put after it
set gated {}
set after_gate {}
foreach pattern $::env(BRANCH_HOLD_REGISTERS) {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst findITerm D] eq "NULL"} continue
    set driver [net_driver [[$inst findITerm D] getNet]]
    set padding {}
    while {$driver ne "" && [string match hold* [$driver getName]]} {
      lappend padding [$driver getName]
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      lappend gated [list [$inst getName] [$driver getName]]
      lappend after_gate {*}$padding
    }
  }
}
if {[llength $after_gate]} {
  remove_buffers {*}$after_gate
}
puts "branch hold: [llength $gated] registers behind enable gates, [llength $after_gate] hold cells taken from after the gates"

# the gate's output stays as it is, so that hold repair can only reach the branch
foreach entry $gated {
  lassign $entry register gate
  set_dont_touch [get_nets -of_objects [get_pins $register/D]]
}

# each register's worst hold path gets delay cells at the input nearest its gate whose setup slack can pay for them,
# shared by that instance's pins on the net, until the register keeps the margin at the fast corner; the gate's
# own inputs can lie on another register's setup path, so the setup slack through the pin decides
set added 0
foreach entry $gated {
  lassign $entry register gate
  for {set step 0} {$step < $::env(BRANCH_HOLD_STEPS)} {incr step} {
    set path [find_timing_paths -path_delay min -to [get_pins $register/D] -corner fast]
    if {$path eq "" || [get_property $path slack] >= $margin} break
    set inputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input" && [get_cells -of_objects $pin] ne ""} {
        lappend inputs $pin
      }
    }
    set branch ""
    foreach pin [lreverse [lrange $inputs 0 end-1]] {
      set setup_path [find_timing_paths -path_delay max -through $pin -corner slow]
      if {$setup_path eq "" || [get_property $setup_path slack] >= $::env(BRANCH_HOLD_SETUP_KEEP)} {
        set branch $pin
        break
      }
    }
    if {$branch eq ""} {
      puts [format "branch hold: %s %+.1f ps, no input on the path with setup to spare" $register \
        [get_property $path slack]]
      break
    }
    set owner [get_full_name [get_cells -of_objects $branch]]
    set loads [lmap load [get_pins -of_objects [get_nets -of_objects $branch] -filter "direction == input"] {
      expr {[get_full_name [get_cells -of_objects $load]] eq $owner ? $load : [continue]}
    }]
    set cell [insert_buffer -buffer_cell $::env(BRANCH_HOLD_CELL) -load_pins $loads]
    puts [format "branch hold: %s %+.1f ps, %s before %s" $register [get_property $path slack] $cell \
      [join [lmap load $loads {get_full_name $load}]]]
    incr added
  }
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "branch hold: %d delay cells on the data branches; worst hold %.1f ps" $added $worst]

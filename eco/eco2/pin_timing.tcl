foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# worst setup and hold slack at the D pin of each result register
set faults 0
set table [open $::env(PIN_TIMING_TABLE) w]
foreach color {0 1 2} {
  for {set bit 0} {$bit < 10} {incr bit} {
    set register "u_predistort.g_color\[$color\].result_q\[$bit\]\$_DFF_P_"
    set pin [get_pins -quiet $register/D]
    if {[llength $pin] != 1} {
      puts "pin timing: $register/D not found"
      incr faults
      continue
    }
    set row [list $register]
    foreach check {setup hold} side {max min} {
      set slacks [lmap path [find_timing_paths -to $pin -path_delay $side -group_path_count 1] {
        get_property $path slack
      }]
      if {![llength $slacks]} {
        puts "pin timing: no $check path ends at $register/D"
        incr faults
        lappend row none
        continue
      }
      lappend row [format %.3f [tcl::mathfunc::min {*}$slacks]]
    }
    puts $table [join $row \t]
  }
}
close $table

if {$faults} {
  puts "pin timing: $faults faults"
  exit 1
}
puts "pin timing: 30 pins timed"

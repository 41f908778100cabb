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

proc is_macro {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

proc mw {watts} {
  return [format %.4f [expr {$watts * 1e3}]]
}

if {[catch {

# design
foreach lib [setting POWER_LIBERTY] {
  read_liberty [input_file $lib]
}
read_db [input_file [setting POWER_DB]]
set block [ord::get_db_block]
set design [$block getName]

# a stage without a netlist of its own gives one for the mapping of names, and nothing more
if {[info exists ::env(POWER_WRITE_NETLIST)]} {
  write_verilog $::env(POWER_WRITE_NETLIST)
  exit 0
}

# constraints; the tree builder's buffers tell a stage with a clock tree, whose port budgets count from its arrival
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc [input_file [setting POWER_SDC]]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set clock [lindex [all_clocks] 0]
set period_s [sta::time_ui_sta [get_property $clock period]]

# parasitics of the stage
set parasitics [setting POWER_PARASITICS]
switch -- $parasitics {
  placement {
    source [input_file [setting PLATFORM_DIR]/setRC.tcl]
    estimate_parasitics -placement
  }
  global_routing {
    source [input_file [setting PLATFORM_DIR]/setRC.tcl]
    estimate_parasitics -global_routing
  }
  default {
    read_spef [input_file $parasitics]
  }
}

# activity of the registers, ports, clock gates and macros from the RTL run
read_saif -scope $design [input_file [setting POWER_ACTIVITY]]
set registers 0
set annotated 0
foreach inst [get_cells -quiet *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {$cell eq "" || ![get_property $cell is_sequential] || [string match ICG* [get_name $cell]] || [is_macro $inst]} continue
  incr registers
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[lindex [get_property $pin activity] 2] in {saif user}} {
      incr annotated
      break
    }
  }
}
set share [expr {$registers ? 100.0 * $annotated / $registers : 0.0}]
puts [format "activity: %d of %d register outputs annotated (%.1f %%)" $annotated $registers $share]
if {$share < [setting POWER_MIN_SHARE]} {
  error [format "%.1f %% of register outputs annotated, %s %% needed" $share [setting POWER_MIN_SHARE]]
}

# propagation through the cells' functions takes their inputs as independent, and densities add up along adder
# chains to many changes a cycle. A zero-delay run changes a net at most once a cycle, so each gate output beyond
# that, outside the clock network, is held there, which only lowers the nets behind it.
set held 0
set limits {}
foreach inst [get_cells -quiet *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {$cell eq "" || [get_property $cell is_sequential] || [is_macro $inst]} continue
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "propagated" && $density * $period_s > 1.0 && [get_property $pin clocks] eq ""} {
      lappend limits $pin $duty
    }
  }
}
foreach {pin duty} $limits {
  set_power_activity -pins $pin -activity 1.0 -duty $duty -clock [get_name $clock]
  incr held
}
puts "activity: $held gate outputs held at one change a cycle"

# power by group
report_power
set scene [sta::cmd_scene]
set figures [sta::design_power $scene]
set groups {total sequential combinational clock macro pad}
set rows {}
foreach group $groups index {0 4 8 12 16 20} {
  lassign [lrange $figures $index [expr {$index + 3}]] internal switching leakage total
  dict set rows $group [list $internal $switching $leakage $total]
}

# macros by master, with the constant power that their Liberty leaves out
set masters {}
foreach inst [get_cells -quiet *] {
  if {![is_macro $inst]} continue
  set name [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  if {![dict exists $masters $name]} {
    dict set masters $name [list 0 0.0 0.0 0.0 0.0]
  }
  set sums [dict get $masters $name]
  set sums [list [expr {[lindex $sums 0] + 1}] {*}[lmap sum [lrange $sums 1 end] value $power {expr {$sum + $value}}]]
  dict set masters $name $sums
}
set constants {}
foreach {name milliwatts} [setting POWER_MACRO_MW] {
  set count [expr {[dict exists $masters $name] ? [lindex [dict get $masters $name] 0] : 0}]
  dict set constants $name [list $count $milliwatts [expr {$count * $milliwatts * 1e-3}]]
}

# results
set out [setting POWER_OUT]
file mkdir $out
set text [open $out/power.txt w]
set table [open $out/power.tsv w]
puts $table "line\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set level [setting POWER_LEVEL]
set lines {}
lappend lines "power estimate of $design ($level), TT, [file tail [setting POWER_DB]], parasitics $parasitics"
lappend lines [format "activity: RTL run over the frames window, %d of %d register outputs (%.1f %%), %d gate outputs held" \
  $annotated $registers $share $held]
lappend lines [format "%-34s %10s %10s %10s %10s" line internal switching leakage total]
foreach group {sequential combinational clock macro} {
  lassign [dict get $rows $group] internal switching leakage total
  lappend lines [format "%-34s %10s %10s %10s %10s" $group [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
  puts $table [join [list $group [mw $internal] [mw $switching] [mw $leakage] [mw $total]] \t]
}
dict for {name sums} $masters {
  lassign $sums count internal switching leakage total
  set line "macro $name x$count (Liberty)"
  lappend lines [format "%-34s %10s %10s %10s %10s" $line [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
  puts $table [join [list "macro_liberty_$name" [mw $internal] [mw $switching] [mw $leakage] [mw $total]] \t]
}
set constant_total 0.0
dict for {name values} $constants {
  lassign $values count milliwatts watts
  set line "macro $name x$count at $milliwatts mW"
  lappend lines [format "%-34s %10s %10s %10s %10s" $line - - - [mw $watts]]
  puts $table [join [list "macro_constant_$name" {} {} {} [mw $watts]] \t]
  set constant_total [expr {$constant_total + $watts}]
}
lassign [dict get $rows total] internal switching leakage total
set own [expr {$total + $constant_total}]
lappend lines [format "%-34s %10s %10s %10s %10s" "total of the router" [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
lappend lines [format "%-34s %10s %10s %10s %10s" "total with macro constants" [mw $internal] [mw $switching] [mw $leakage] [mw $own]]
puts $table [join [list total [mw $internal] [mw $switching] [mw $leakage] [mw $own]] \t]

# at the top the lanes have timing views only, so their power comes from the lane estimate
if {$level eq "top"} {
  set lanes [llength [get_cells -quiet -filter "ref_name == [setting POWER_LANE_MASTER]" *]]
  lappend lines "the $lanes lanes are timing views here, so the figures above are the top's own"
  if {[info exists ::env(POWER_LANE_ESTIMATE)] && [string trim $::env(POWER_LANE_ESTIMATE)] ne ""} {
    set lane_total ""
    set estimate [open [input_file $::env(POWER_LANE_ESTIMATE)]]
    foreach row [split [read $estimate] \n] {
      set fields [split $row \t]
      if {[lindex $fields 0] eq "total"} {
        set lane_total [lindex $fields 4]
      }
    }
    close $estimate
    if {$lane_total eq ""} {
      error "no total in $::env(POWER_LANE_ESTIMATE)"
    }
    set lanes_mw [expr {$lanes * $lane_total}]
    lappend lines [format "%-34s %10s %10s %10s %10.4f" "lanes, $lanes x $lane_total mW" - - - $lanes_mw]
    lappend lines [format "%-34s %10s %10s %10s %10.4f" "chip total" - - - [expr {$own * 1e3 + $lanes_mw}]]
    puts $table [join [list lanes {} {} {} [format %.4f $lanes_mw]] \t]
    puts $table [join [list chip_total {} {} {} [format %.4f [expr {$own * 1e3 + $lanes_mw}]]] \t]
  } else {
    lappend lines "no lane estimate given: add $lanes times the lane's total"
  }
}
foreach line $lines {
  puts $line
  puts $text $line
}
close $text
close $table

# every instance, in watts, for comparison with the sign-off's table
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells -quiet *] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst $scene]] \t]
}
close $table

} message]} {
  puts "Error: $message"
  exit 1
}
exit 0

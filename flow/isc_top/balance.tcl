# the tree below the quadrant points is balanced again: its delay cells come out and are chosen anew, the banks are
# hung again and the lanes follow the top's mean
set block [ord::get_db_block]
set clock_nets [clock_network_nets [[$block findBTerm $::env(CLOCK_PORT)] getNet]]
set clock_cells [lmap net $clock_nets {
  set driver [net_driver $net]
  expr {$driver ne "" && ![string match ICG* [[$driver getMaster] getName]] ? [get_cells [$driver getName]] : [continue]}
}]
unset_dont_touch [concat [lmap net $clock_nets {get_nets [$net getName]}] $clock_cells]

unset_timing_derate
puts "balance: [strip_pads] delay cells taken out"
set taps [lmap quadrant {WN EN WS ES} {$block findNet clock_tap_${quadrant}_out}]
set banks {}
foreach inst [$block getInsts] {
  if {[string match *u_ram_clock [$inst getName]]} {
    lappend banks [$inst getName]
  }
}
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
lassign [balance_tree $taps $banks $tolerance $::env(CLOCK_PAD_CELLS)] target pads
lassign [report_tree_arrivals] top_mean
incr pads [llength [balance_lanes $top_mean $tolerance $::env(CLOCK_PAD_CELLS)]]
puts [format "balance: branches to %.1f ps, %d delay cells" $target $pads]

set clock_nets [clock_network_nets [[$block findBTerm $::env(CLOCK_PORT)] getNet]]
set_dont_touch [lmap net $clock_nets {get_nets [$net getName]}]
foreach net $clock_nets {
  set driver [net_driver $net]
  if {$driver ne "" && ![string match ICG* [[$driver getMaster] getName]]} {
    set_dont_touch [get_cells [$driver getName]]
  }
}
read_sdc $::env(SDC_FILE)

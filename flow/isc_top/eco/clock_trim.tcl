# on extracted wires the top's early branches get delay cells until its sinks lie within the spread allowed, and
# the lanes follow the top's mean
set block [ord::get_db_block]
set clock_nets [clock_network_nets [[$block findBTerm $::env(CLOCK_PORT)] getNet]]
set clock_cells [lmap net $clock_nets {
  set driver [net_driver $net]
  expr {$driver ne "" && ![string match ICG* [[$driver getMaster] getName]] ? [get_cells [$driver getName]] : [continue]}
}]
unset_dont_touch [concat [lmap net $clock_nets {get_nets [$net getName]}] $clock_cells]

unset_timing_derate
set taps [lmap quadrant {WN EN WS ES} {$block findNet clock_tap_${quadrant}_out}]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set pads [llength [trim_tree $taps $::env(CLOCK_TRIM_SPREAD) $tolerance $::env(CLOCK_PAD_CELLS)]]
lassign [report_tree_arrivals] top_mean
puts [format "clock trim: %d delay cells in the top, %+d at the lanes" $pads \
  [trim_lanes $top_mean $tolerance $::env(CLOCK_PAD_CELLS)]]

set clock_nets [clock_network_nets [[$block findBTerm $::env(CLOCK_PORT)] getNet]]
set_dont_touch [lmap net $clock_nets {get_nets [$net getName]}]
foreach net $clock_nets {
  set driver [net_driver $net]
  if {$driver ne "" && ![string match ICG* [[$driver getMaster] getName]]} {
    set_dont_touch [get_cells [$driver getName]]
  }
}
read_sdc $::env(SDC_FILE)

# flat timing across the levels reads hold inside the lane a few ps worse than the lane alone, so the lane's ends are
# padded to a margin above the repair's
if {![info exists ::env(HOLD_MISSED_ONLY)]} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
} else {
  source $::env(ROUTED_HOLD_TCL)
}

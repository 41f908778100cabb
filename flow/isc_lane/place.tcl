source $::env(FLOW_DIR)/setup.tcl

# global placement, then the scan chains by location
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# a base for metal-only changes takes its spare islands over the placed logic, ahead of the chains
if {[info exists ::env(SPARE_CELLS)]} {
  source $::env(FLOW_LIB)/spares.tcl
  puts "spares: [insert_spares $::env(SPARE_PREFIX) $::env(SPARE_CELLS) $::env(SPARE_SUFFIX) $::env(SPARE_SHARE) \
    $::env(SPARE_TIE) $::env(SPARE_TIE_FANOUT) $::env(SPARE_ROWS) $::env(SPARE_MACRO_HALO) $::env(SPARE_TILE) \
    $::env(SPARE_CLOCK_PORT) $::env(SCAN_ENABLE_PORT)] (islands, cells)"
}
puts "scan chains: [scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_BAND) $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT)] flops"

# port buffers, the scan outputs' too; scan_en is held by case analysis, which port buffering and repair pass over,
# so its tree is built by hand
buffer_ports -buffer_cell $::env(PORT_BUFFER)
puts "scan_en tree: [buffer_held_port $::env(SCAN_ENABLE_PORT) $::env(SCAN_ENABLE_BUFFER) $::env(MAX_FANOUT)] buffers"
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# a grade faster than the lane's thresholds allow swaps the cells of the paths that still miss to a faster one
if {[info exists ::env(VT_SWAP_TO)]} {
  source $::env(FLOW_LIB)/vt_swap.tcl
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(VT_SWAP_MARGIN)
  vt_swap_repair $::env(VT_SWAP_TO) $::env(KIT_DONT_USE) $::env(VT_SWAP_MARGIN) $::env(VT_SWAP_GAIN) \
    $::env(VT_SWAP_ROUNDS)
}
check_placement -verbose
check_supply_pins

estimate_parasitics -placement
report_stage 3_place
report_cell_counts $::env(REPORTS_DIR)/3_place.cells.rpt
if {[info exists ::env(SPARE_CELLS)]} {
  report_spares $::env(SPARE_PREFIX) $::env(REPORTS_DIR)/3_place.spares.rpt
}
write_stage 3_place {def verilog}

source $::env(FLOW_DIR)/setup.tcl

# scan_en is held by case analysis, which buffering passes over, so its root buffer is put in by hand
insert_buffer -buffer_cell $::env(SCAN_ENABLE_BUFFER) -net $::env(SCAN_ENABLE_PORT) \
  -buffer_name $::env(SCAN_ENABLE_PORT)_root -net_name $::env(SCAN_ENABLE_PORT)_tree

# global placement, then the chains through the lanes and the top's flops by location
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# a base for metal-only changes takes its spare islands over the top's own logic, ahead of the chains
if {[info exists ::env(SPARE_CELLS)]} {
  source $::env(FLOW_LIB)/spares.tcl
  puts "spares: [insert_spares $::env(SPARE_PREFIX) $::env(SPARE_CELLS) $::env(SPARE_SUFFIX) $::env(SPARE_SHARE) \
    $::env(SPARE_TIE) $::env(SPARE_TIE_FANOUT) $::env(SPARE_ROWS) $::env(SPARE_MACRO_HALO) $::env(SPARE_TILE) \
    $::env(CLOCK_PORT) $::env(SCAN_ENABLE_PORT)] (islands, cells)"
}
puts "scan chains: [scan_stitch_lanes $::env(LANE_SCAN_CHAINS) $::env(SCAN_BAND) $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT)]"

# port buffers, the scan outputs' too
buffer_ports -buffer_cell $::env(PORT_BUFFER)
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# electrical repair, which also builds the scan_en tree
estimate_parasitics -placement
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
detailed_placement
improve_placement

# legalizing moves cells out of the keep-outs by up to a lane's width, so the long nets it leaves are repaired again
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_supply_pins

estimate_parasitics -placement
report_stage 4_place
report_lane_bank_slack $::env(REPORTS_DIR)/4_place.lanes.rpt
if {[info exists ::env(SPARE_CELLS)]} {
  report_spares $::env(SPARE_PREFIX) $::env(REPORTS_DIR)/4_place.spares.rpt
}
write_stage 4_place {def verilog}

# congestion by a trial global route
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/4_place.congestion.rpt -allow_congestion

# static drop, with the lanes and banks at their planned power and the bumps as sources; the platform gives
# M8 and M9 no resistance, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach inst [instances_of $::env(LANE_MASTER)] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(LANE_POWER_MW) * 1e-3}]
}
foreach inst [instances_of $::env(BANK_MASTER)] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(BANK_POWER_MW) * 1e-3}]
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(RESULTS_DIR)/3_pdn.$net.bumps \
    -voltage_file $::env(REPORTS_DIR)/4_place.$net.voltage.csv
}

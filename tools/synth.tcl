set_thread_count $::env(NUM_CORES)

foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)
set_dont_use $::env(DONT_USE_CELLS)

read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)

# registers keep their names and polarity, so that the sign-off's structure check and the equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a higher price on leakage trades the fastest threshold for slower twins; the extra derate leaves room for placement
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE) derate $::env(SYNTH_DERATE)]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results
report_results > $::env(SYNTH_REPORT_DIR)/synth_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORT_DIR)/synth_cells.txt
report_estimate -path_count 4 > $::env(SYNTH_REPORT_DIR)/synth_estimate.txt
report_checks -path_count 5 > $::env(SYNTH_REPORT_DIR)/synth_paths.txt
write_register_record -stored $::env(SYNTH_REPORT_DIR)/synth_registers.tsv
write_netlist $::env(SYNTH_NETLIST)

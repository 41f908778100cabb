source $::env(FLOW_LIB)/pins.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PIN_SOURCE)
write_pin_file $::env(PIN_FILE) $::env(PIN_HEADER)

if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(STAGE_INPUT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# behind the tree, port delays count from the tree's mean arrival
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/report.tcl
source $::env(FLOW_DIR)/layout.tcl

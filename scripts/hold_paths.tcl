# hold paths of a routed top with its hold cells taken out, at one corner on placement estimates, as the repair
# first saw them; the hold cells are those that repair named hold*
foreach library $::env(HOLD_LIBERTY) {
  read_liberty $library
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(HOLD_KIT)/setRC.tcl

set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
puts "hold cells: [llength $names]"
if {[llength $names] > 0} {
  remove_buffers {*}$names
}
estimate_parasitics -placement
report_worst_slack -min -digits 1

# every end under the repair's reach, one path each
report_checks -path_delay min -format json -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(HOLD_SLACK_MAX) > $::env(HOLD_JSON)

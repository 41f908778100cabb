# scan_en is held by case analysis in the functional constraints, which hides the slew of its tree from repair: a
# BUFx2 that placement put in drove 49 fF at 396 ps at SS once the cells around it had moved, against 320 ps. The
# tree is repaired with the case taken off and every other net held, since the repair also sharpens the edges of
# nets into the lanes, which timing and power do not need here; the case is set again for the repairs that follow.
set block [ord::get_db_block]
set tree {}
set todo [list [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  dict set tree [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend todo [[$inst findITerm Y] getNet]
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $tree [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
puts "scan enable: [dict size $tree] nets in the tree, [llength $held] others held"

unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_design
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
foreach net $held {
  $net setDoNotTouch 0
}

set output_comp {_23965_ Y}

# pins that move to a new gate's net, with the pin that drives their present net: the pass-through term of each
# result bit, and color 1's clamping terms
set not_comp_0 {rebuffer220 Y}
set not_comp_2 {rebuffer219 Y}
set moves {}
foreach inst {_24903_ _24906_ _24908_ _24911_ _24915_ _24920_ _24925_ _24930_ _24933_ _24935_} {
  lappend moves [list $inst A2 $not_comp_0 c0_hold]
}
foreach inst {_24477_ _24480_ _24482_ _24485_ _24489_ _24494_ _24499_ _24504_ _24507_ _24509_} {
  lappend moves [list $inst A2 $not_comp_2 c2_hold]
}
foreach {inst pin} {_24793_ A2 _24799_ A2 _24801_ A _24822_ A2} {
  lappend moves [list $inst $pin $not_comp_0 c1_hold]
}
foreach {inst pin} {_24808_ A _24827_ A1} {
  lappend moves [list $inst $pin $not_comp_2 c1_hold]
}
foreach {inst pin} {_24797_ A2 _24797_ A3 _24805_ A1 _24829_ A1 _24831_ A1} {
  lappend moves [list $inst $pin $output_comp c1_take]
}

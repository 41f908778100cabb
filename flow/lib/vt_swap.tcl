# a threshold swap on the paths that still miss setup: the cells named by the pattern (a faster threshold that the
# design's settings bar) are freed for this repair alone, which only swaps a cell for its twin of that threshold, and
# barred again after it; cells that the kit's own list bars stay barred
proc vt_swap_repair {pattern kit_barred margin} {
  set freed {}
  foreach cell [get_lib_cells $pattern] {
    set name [get_name $cell]
    set barred 0
    foreach bar $kit_barred {
      if {[string match $bar $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend freed $cell
    }
  }
  unset_dont_use $freed
  repair_timing -setup -sequence vt_swap -setup_margin $margin
  set_dont_use $freed
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr swapped
    }
  }
  puts "threshold swap: $swapped cells of $pattern"
}

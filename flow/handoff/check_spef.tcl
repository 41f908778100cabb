set ::flat_timing_procs_only 1
source scripts/flat_timing.tcl

# every driver with loads carries parasitics, whole; unconnected outputs (a full adder's unused sum) have none to carry
proc check_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "parasitic annotation report not understood"
    return
  }
  set section none
  set loaded {}
  set open 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[string match "Found * partially *" $name]} {
      set section partial
      continue
    } elseif {[string match "Found *" $name]} {
      set section whole
      continue
    }
    if {$name eq "" || $section ne "whole"} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fail "unannotated driver $name not found in the netlist"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      incr open
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
  report_line "parasitics: $unannotated drivers without ($open unconnected, [llength $loaded] with loads), $partial in part"
  if {[llength $loaded]} {
    fail "[llength $loaded] loaded nets have no parasitics, such as [join [lrange $loaded 0 4] {, }]"
  }
  if {$partial} {
    fail "$partial nets have parasitics in part only"
  }
}

if {[catch {
  foreach lib [setting LIB_FILES] {
    read_liberty [input_file $lib]
  }
  read_verilog [input_file [setting NETLIST]]
  link_design [setting MODULE]
  read_spef [input_file [setting SPEF]]
  report_line "[setting SPEF] on [setting NETLIST]: [sta::network_leaf_instance_count] cells"
  check_drivers
} message]} {
  fail "stopped: $message"
}
finish "parasitics [setting MODULE]"

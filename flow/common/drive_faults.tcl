# SLEW AND LOAD ON THE ROUTED WIRES
# The repair before routing sees estimated wires, and a routed net can detour far
# from its estimate. Nets over a slew or capacitance limit at either corner are
# listed from the loaded parasitics, and each gets a strong buffer beside its
# driver, so that the buffer drives the routed wire.
proc drive_faults {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}

proc drive_buffer {block name} {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name drive -net_name drive]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  $buffer_inst setLocation {*}[$driver_inst getLocation]
  return [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}

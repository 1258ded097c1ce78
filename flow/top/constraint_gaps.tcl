# CONSTRAINT GAPS OF THE TOP
# check_setup also names the input ports that drive nothing (the unread tlast
# inputs and the unused APB data bits), the two asynchronous reset pins, which
# have no input delay, and the reset synchronizers' first stages, their only
# loads. Without an arrival at the pin this timer leaves the pins' set_max_delay
# unapplied, so those paths are reported apart and not counted. Everything else
# that check_setup names is a gap.
proc constraint_gaps {} {
  with_output_to_variable unclocked_text { check_setup -verbose -no_clock }
  with_output_to_variable delay_text { check_setup -verbose -no_input_delay }
  with_output_to_variable listed_text { check_setup -verbose -unconstrained_endpoints }
  set reset_ports [get_ports {rst_n presetn}]
  set reset_names [lmap port $reset_ports { get_name $port }]
  set gaps [dict create unclocked {} no_input_delay {} unconstrained {} unloaded {} bounded {} reset_pins {}]

  foreach line [split $unclocked_text "\n"] {
    if {[string match "  *" $line]} { dict lappend gaps unclocked [string trim $line] }
  }
  foreach line [split $delay_text "\n"] {
    if {![string match "  *" $line]} continue
    set name [string trim $line]
    if {$name in $reset_names} {
      dict lappend gaps reset_pins $name
    } else {
      dict lappend gaps no_input_delay $name
    }
  }
  foreach line [split $listed_text "\n"] {
    if {![string match "  *" $line]} continue
    set name [string trim $line]
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      set net [get_nets -quiet -of_objects $port]
      if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        dict lappend gaps unloaded $name
        continue
      }
    }
    with_output_to_variable path { report_checks -to $name -path_delay max -format end }
    if {![string match "*No paths found*" $path] && [string match "*slack*" $path]} continue
    with_output_to_variable path { report_checks -unconstrained -from $reset_ports -to $name -path_delay max }
    if {[string match "*Startpoint*" $path]} {
      dict lappend gaps bounded $name
      continue
    }
    dict lappend gaps unconstrained $name
  }
  return $gaps
}

# REPAIR CELLS AND WHAT THEY MEND
# On a level's final layout: the cells that setup, slew and length repair added,
# by what the nets that they buffer join, and the cells that hold repair added,
# by the class of path that each string of them feeds (flow/hold_report.tcl).
# Then the hold cells are taken out again, and the hold slack at FF of the ends
# that then miss the constraints' hold is counted by class, on wires estimated
# from the placement.
set clock_tree_built 1
source flow/load.tcl
source flow/hold_report.tcl
source flow/scan_reorder.tcl

# SETUP, SLEW AND LENGTH REPAIR
# A buffer or inverter joins the class of the net that its string buffers: from
# the string's driver to its loads. Other cells are rebuilt or copied logic.
proc pin_class {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] in $::macro_names} { return memories }
    return slices
  }
  return logic
}
proc string_classes {inst} {
  set classes {}
  # back to the driver
  set current $inst
  for {set step 0} {$step < 200 && [is_buffer $current]} {incr step} {
    set net [[lindex [signal_inputs $current] 0] getNet]
    if {$net eq "NULL"} break
    if {[llength [$net getBTerms]]} { lappend classes ports; break }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} break
    if {![is_buffer $driver]} { lappend classes [pin_class $driver]; break }
    set current $driver
  }
  # forward to the loads
  set queue [list $inst]
  set seen 0
  while {[llength $queue] && [incr seen] < 2000} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [[signal_output $current] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { lappend classes ports }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} { lappend queue $load } else { lappend classes [pin_class $load] }
    }
  }
  return [lsort -unique $classes]
}
set counts [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(rebuffer|remap|clone|gate_clone|split|load_slew|max_length|max_cap|max_fanout)\d} [$inst getName]]} continue
  if {![is_buffer $inst]} {
    dict incr counts "rebuilt or copied logic"
    continue
  }
  set classes [string_classes $inst]
  if {"slices" in $classes} {
    set class "nets of the slices' pins"
  } elseif {"memories" in $classes} {
    set class "nets of the memories' pins"
  } elseif {"ports" in $classes} {
    set class "nets of the ports"
  } else {
    set class "nets between cells"
  }
  dict incr counts $class
}
foreach class [lsort [dict keys $counts]] {
  puts [format "REPAIR final setup, slew and length cells on %s: %d" $class [dict get $counts $class]]
}

# HOLD REPAIR
report_hold_cells final
set names [lmap inst [$block getInsts] { if {![string match hold* [$inst getName]]} continue; $inst getName }]
puts "HOLD final: [llength $names] hold cells taken out"
if {[llength $names]} {
  remove_buffers {*}$names
}
estimate_parasitics -placement
report_hold_ends without_hold_cells 0

# HOLD BY PATH CLASS
# Sorts hold ends and the cells that hold repair adds by the paths that they
# mend: scan links (a flop's QN into the next flop's SI), paths from the slices'
# outputs (top only), paths into the memories, output ports, and the other
# functional paths. Both procedures print lines that start with HOLD.

# Class of a hold end, from its pin and the start of its worst hold path.
proc hold_end_class {pin} {
  if {[$pin is_top_level_port]} { return ports }
  set db_inst [sta::sta_to_db_inst [$pin instance]]
  set master [$db_inst getMaster]
  if {[$master isBlock]} { return memories }
  if {[get_name [$pin port]] eq "SI"} { return scan_links }
  set path [lindex [find_timing_paths -to [get_full_name $pin] -path_delay min -scenes fast] 0]
  if {$path ne ""} {
    set start [get_property $path startpoint]
    set start_inst [$start instance]
    if {![$start is_top_level_port]} {
      set start_master [[sta::sta_to_db_inst $start_inst] getMaster]
      if {[$start_master isBlock] && [$start_master getName] ni $::macro_names} { return slice_outputs }
    }
  }
  return functional
}

# Hold slack at the fast corner of every end under MARGIN, by class: count,
# worst slack and the sum of what is missing (ps), as hold repair will find them.
proc report_hold_ends {label margin} {
  set counts [dict create]
  foreach pin [sta::endpoints] {
    # slack_min is the least over both corners, in ps; hold binds at the fast one.
    set ps [get_property $pin slack_min]
    if {$ps >= $margin} continue
    set class [hold_end_class $pin]
    dict update counts $class entry {
      if {![info exists entry]} { set entry [list 0 1e9 0.0] }
      lassign $entry n worst missing
      set entry [list [incr n] [expr {min($worst, $ps)}] [expr {$missing + $margin - $ps}]]
    }
  }
  foreach class [lsort [dict keys $counts]] {
    lassign [dict get $counts $class] n worst missing
    puts [format "HOLD %s ends %s: %d under %.0f ps, worst %.1f ps at FF, %.0f ps missing in all" \
      $label $class $n $margin $worst $missing]
  }
  if {![dict size $counts]} { puts "HOLD $label ends: none under $margin ps" }
}

# Cells added by hold repair (names hold*) by the class of the end that each string
# of them feeds, and their masters.
proc report_hold_cells {label} {
  global block
  set counts [dict create]
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    dict incr masters [[$inst getMaster] getName]
    # Follow the string forward to the first load that is not a hold cell.
    set class ""
    set seen 0
    set current $inst
    while {$class eq "" && [incr seen] < 1000} {
      set out [lindex [lmap iterm [$current getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
      set net [$out getNet]
      set next ""
      foreach bterm [$net getBTerms] { set class ports }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} { set next $load; continue }
        if {[[$load getMaster] isBlock]} { set class memories; break }
        if {[[$iterm getMTerm] getName] eq "SI"} { set class scan_links; break }
        set class end
        break
      }
      if {$class eq "" && $next eq ""} { set class functional }
      if {$next ne ""} { set current $next }
    }
    if {$class eq "end"} {
      # A functional end: from a slice's output if the string's head is fed by one
      # through buffers.
      set class functional
      set current $inst
      for {set step 0} {$step < 1000} {incr step} {
        set in [lindex [lmap iterm [$current getITerms] { if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue; set iterm }] 0]
        set net [$in getNet]
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set driver_master [$driver getMaster]
        if {[$driver_master isBlock]} {
          if {[$driver_master getName] ni $::macro_names} { set class slice_outputs }
          break
        }
        if {![string match hold* [$driver getName]] && ![string match BUF* [$driver_master getName]]} break
        set current $driver
      }
    }
    dict incr counts $class
  }
  foreach class [lsort [dict keys $counts]] {
    puts [format "HOLD %s cells %s: %d" $label $class [dict get $counts $class]]
  }
  foreach master [lsort [dict keys $masters]] {
    puts [format "HOLD %s masters %s: %d" $label $master [dict get $masters $master]]
  }
}

# HOLD CELLS
# The kit's delay cells (HB1 to HB4) are barred with the other weak cells, so that
# no other repair takes them; hold repair alone may, and one of them gives the
# delay of a string of two to four buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc with_hold_cells {body} {
  unset_dont_use $::hold_cells
  set code [catch {uplevel 1 $body} result options]
  set_dont_use $::hold_cells
  return -options $options $result
}

# SETUP BY FLAVOUR ON THE ROUTED TOP
# A cell on a path that ends under its target takes the faster threshold flavour
# of the same cell (SLVT for LVT), which has the same outline and pins, so no
# cell moves and no wire changes. Each pass takes, on every path still under the
# target, the one cell whose arc is the slowest of those that may change; a cell
# is changed only where the hold slack through it stays at or above the guard at
# both corners, and is changed back if the change takes it below.
#
# Slacks and delays are in ps, on the timer's present parasitics.

# The faster flavour of a master, or nothing.
proc flavour_faster_master {master} {
  if {![regexp {^(.+)_ASAP7_75t_L$} $master -> base]} { return "" }
  set twin ${base}_ASAP7_75t_SL
  if {![llength [get_lib_cells -quiet */$twin]]} { return "" }
  return $twin
}

proc flavour_slower_master {master} {
  return [regsub {_SL$} $master _L]
}

# Worst hold slack through an instance's outputs, over both corners.
proc flavour_hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Speeds up the paths of one group that end under target_ps. Returns the names
# of the cells changed.
proc speed_up_by_flavour {group target_ps hold_guard_ps max_cells {max_passes 40}} {
  set changed {}
  set refused [dict create]
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -scenes slow -path_group $group \
      -group_path_count 100 -endpoint_path_count 1 -slack_max $target_ps -sort_by_slack]
    if {![llength $paths]} break
    set taken 0
    set seen [dict create]
    foreach path $paths {
      if {[llength $changed] >= $max_cells} break
      # The slowest arc on the path whose cell may change
      set best ""
      set best_delay -1
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          set inst [get_property $pin instance]
          set name [get_full_name $inst]
          set delay [expr {$arrival - $previous}]
          if {$delay > $best_delay && ![dict exists $refused $name] && ![dict exists $seen $name]
              && ![get_property $inst is_sequential] && ![get_property $inst is_clock_gate]
              && [flavour_faster_master [get_property $inst ref_name]] ne ""
              && [flavour_hold_slack $inst] >= $hold_guard_ps} {
            set best $inst
            set best_delay $delay
          }
        }
        set previous $arrival
      }
      if {$best eq ""} continue
      set name [get_full_name $best]
      dict set seen $name 1
      set master [get_property $best ref_name]
      replace_cell $best [lindex [get_lib_cells */[flavour_faster_master $master]] 0]
      if {[flavour_hold_slack $best] < $hold_guard_ps} {
        replace_cell $best [lindex [get_lib_cells */$master] 0]
        dict set refused $name 1
        continue
      }
      lappend changed $name
      incr taken
    }
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    puts [format "FLAVOUR %s pass %d: %d cells faster, %d in all, %d paths were under %.1f ps" \
      $group $pass $taken [llength $changed] [llength $paths] $target_ps]
    if {$taken == 0 || [llength $changed] >= $max_cells} break
  }
  return $changed
}

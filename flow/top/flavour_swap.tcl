# SETUP BY FLAVOUR
# A cell is changed only where the hold slack through it stays at the guard at
# both corners, and is changed back otherwise. SLVT and LVT cells share their
# outlines and pins, so no cell moves and no wire changes. Hold cells keep their
# flavour, since their delay is what hold repair placed.

# The faster flavour of a master that the flow may use, or nothing.
proc flavour_faster_master {master} {
  global hold_cells dont_use
  if {[lsearch -exact $hold_cells $master] >= 0} { return "" }
  if {![regexp {^(.+)_ASAP7_75t_L$} $master -> base]} { return "" }
  set twin ${base}_ASAP7_75t_SL
  foreach pattern $dont_use {
    if {[string match $pattern $twin]} { return "" }
  }
  if {![llength [get_lib_cells -quiet */$twin]]} { return "" }
  return $twin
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

# Takes, on every path of one group that ends under target_ps, the slowest arc
# whose cell may change, pass by pass. Returns the names of the cells changed.
proc speed_up_by_flavour {group target_ps hold_guard_ps max_cells max_passes} {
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
    puts [format "FLAVOUR %s pass %d: %d cells faster, %d in all, %d paths under %.1f ps" \
      $group $pass $taken [llength $changed] [llength $paths] $target_ps]
    if {$taken == 0 || [llength $changed] >= $max_cells} break
  }
  return $changed
}

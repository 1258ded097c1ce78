# CLOCK BALANCE ON THE ROUTED TOP
# The tree builder balances the branches behind the clock gates coarsely: on the
# routed top, whole gated subtrees stood 17 ps before and 19 ps after the mean
# arrival at SS (run top_clock_skew_7). Here the late branches are made faster by
# giving their tree cells the faster threshold flavour of the same cell, which has
# the same outline and pins, so no wire moves. A leaf buffer goes first; where it
# is already fast, the cell that drives it, if every leaf behind that cell is
# later than the mean at both corners. Nothing is made slower: the early branches
# stay, and the late ones come down towards them.
#
# Arrivals are the middle of the early and late arrival of the rising edge, as in
# the clock check, in ps. The sinks are those of the clock check: registers and
# memories at their clock pins, and each slice at its pin plus its timing model's
# insertion delay (flow/clock_model.tcl).

source flow/clock_model.tcl

# Middle of the early and late rising arrival of a clock at a pin, in one scene.
proc balance_rise_arrival {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) \^\) r (\S+):(\S+)} $line -> found early late] && $found eq $clock
        && [string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no rising arrival of $clock at [get_full_name $pin] in $scene"
}

# The faster flavour of a tree cell's master, or nothing.
proc balance_faster_master {master} {
  if {![regexp {^(BUF|ICG)\S*_ASAP7_75t_L$} $master]} { return "" }
  set twin [regsub {_L$} $master _SL]
  if {![llength [get_lib_cells -quiet */$twin]]} { return "" }
  return $twin
}

# The clock input of a tree cell.
proc balance_clock_input {inst} {
  set master [get_property $inst ref_name]
  if {[string match BUF* $master]} { return [get_pins -quiet [get_full_name $inst]/A] }
  if {[string match ICG* $master]} { return [get_pins -quiet [get_full_name $inst]/CLK] }
  return {}
}

# Balances the registers of one clock to target_ps at both corners. Returns the
# cells changed.
proc balance_clock_tree {clock target_ps max_passes} {
  global slice_master slice_dir
  set scenes {slow fast}
  set kits {slow SS fast FF}
  # Leaf drivers and the delay from each to its sinks
  set leaf_sinks [dict create]
  set model [dict create]
  foreach pin [get_pins -hierarchical -filter is_clock] {
    set inst [get_property $pin instance]
    set slice [expr {[get_property $inst ref_name] eq $slice_master}]
    if {[get_property $inst is_clock_gate]} continue
    if {!$slice && ![get_property $inst is_sequential] && ![get_property $inst is_macro]
        && ![get_property $inst is_memory]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    with_output_to_variable text { report_arrival -scene slow $pin }
    if {![regexp "\\($clock \\^\\)" $text]} continue
    dict lappend leaf_sinks [get_full_name $driver] $pin
    foreach scene $scenes {
      set insertion 0.0
      if {$slice} {
        set insertion [model_insertion $slice_dir/${slice_master}_[dict get $kits $scene].lib [rise_slews $pin $scene]]
      }
      dict set model [get_full_name $pin] $scene $insertion
    }
  }
  set spread [dict create]
  dict for {driver pins} $leaf_sinks {
    foreach scene $scenes {
      set base [balance_rise_arrival [get_pins $driver] $scene $clock]
      set deltas [lmap pin $pins { expr {[balance_rise_arrival $pin $scene $clock] + [dict get $model [get_full_name $pin] $scene] - $base} }]
      dict set spread $driver $scene [list [tcl::mathfunc::min {*}$deltas] [tcl::mathfunc::max {*}$deltas]]
    }
  }
  # Each leaf's chain of tree cells up to the clock's source
  set chain [dict create]
  set below [dict create]
  dict for {driver pins} $leaf_sinks {
    set cells {}
    set inst [get_property [get_pins $driver] instance]
    while {[llength $inst]} {
      lappend cells [get_full_name $inst]
      dict lappend below [get_full_name $inst] $driver
      set input [balance_clock_input $inst]
      if {![llength $input]} break
      set up [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction==output"]
      if {[llength $up] != 1} break
      set inst [get_property $up instance]
    }
    dict set chain $driver $cells
  }
  puts [format "CLOCK BALANCE %s: %d sinks behind %d leaf drivers" $clock \
    [tcl::mathop::+ {*}[lmap {d p} $leaf_sinks { llength $p }]] [dict size $leaf_sinks]]

  set changed {}
  for {set pass 1} {$pass <= $max_passes + 1} {incr pass} {
    # Early and late register arrival behind each leaf, and the spread at each corner
    set ranges [dict create]
    foreach scene $scenes {
      set low 1e9
      set high -1e9
      set sum 0.0
      dict for {driver pins} $leaf_sinks {
        set base [balance_rise_arrival [get_pins $driver] $scene $clock]
        lassign [dict get $spread $driver $scene] first last
        dict set ranges $driver $scene [list [expr {$base + $first}] [expr {$base + $last}]]
        set low [expr {min($low, $base + $first)}]
        set high [expr {max($high, $base + $last)}]
        set sum [expr {$sum + $base + ($first + $last) / 2.0}]
      }
      set bounds($scene) [list $low $high [expr {$sum / [dict size $leaf_sinks]}]]
    }
    set over {}
    foreach scene $scenes {
      lassign $bounds($scene) low high mean
      set skew [expr {$high - $low}]
      puts [format "CLOCK BALANCE %s pass %d %s: %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $clock $pass $scene \
        $low $high $mean $skew]
      if {$skew > $target_ps} { lappend over $scene }
    }
    if {![llength $over] || $pass > $max_passes} break

    # Leaves late at either corner, each with the first cell on its chain that can
    # be made faster without taking an early leaf with it
    set chosen [dict create]
    dict for {driver cells} $chain {
      set late 0
      foreach scene $over {
        lassign $bounds($scene) low
        if {[lindex [dict get $ranges $driver $scene] 1] > $low + $target_ps} { set late 1 }
      }
      if {!$late} continue
      foreach cell $cells {
        set twin [balance_faster_master [get_property [get_cells $cell] ref_name]]
        # Already fast: the cell that drives it is tried
        if {$twin eq ""} continue
        set safe 1
        foreach leaf [dict get $below $cell] {
          foreach scene $scenes {
            if {[lindex [dict get $ranges $leaf $scene] 0] < [lindex $bounds($scene) 2]} { set safe 0 }
          }
        }
        if {$safe} { dict set chosen $cell $twin }
        break
      }
    }
    if {![dict size $chosen]} {
      puts "CLOCK BALANCE $clock pass $pass: no late branch left that can be made faster"
      break
    }
    dict for {cell twin} $chosen {
      replace_cell [get_cells $cell] [lindex [get_lib_cells */$twin] 0]
      lappend changed $cell
    }
    puts "CLOCK BALANCE $clock pass $pass: [dict size $chosen] tree cells made faster"
  }
  return $changed
}

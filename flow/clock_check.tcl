set ::clock_tree_built 1
source flow/load.tcl

# INPUTS
# The clocks that must reach registers, the corners with their parasitics, and at
# the top the slice's own report from this script for the figures across the
# hierarchy. A limit may be lowered from the environment, never raised.
set level $::env(LEVEL)
set clock_names [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : [lmap clock [all_clocks] { get_name $clock }]}]
set corners {slow SS fast FF}
set slice_clock clk
set skew_limit $cts_max_skew
if {[info exists ::env(SKEW_LIMIT)]} {
  set skew_limit [expr {min($skew_limit, $::env(SKEW_LIMIT))}]
}
# The port budgets of both levels count from the mean clock arrival at their own
# registers, so an offset between the mean of a slice's registers and the mean of
# the top's is taken from the hold margin of the paths between them. The budgets
# give those paths 20 ps, the minimum input delay of dl_* and rst_n at the slice.
set hierarchy_limit 20
if {[info exists ::env(HIERARCHY_LIMIT)]} {
  set hierarchy_limit [expr {min($hierarchy_limit, $::env(HIERARCHY_LIMIT))}]
}
set worst_count 5
file mkdir $out_dir
set report [open $out_dir/clock_check.rpt w]
set failures 0

proc emit {line} {
  global report
  puts $line
  puts $report $line
}

proc verdict {pass} {
  global failures
  if {$pass} { return PASS }
  incr failures
  return FAIL
}

proc ps {value} {
  format %.1f $value
}

# PARASITICS
# A routed level reads its extracted wires, one file a corner (SPEF_DIR/SS.spef and
# FF.spef). A level before detailed routing estimates them from its global routes.
set measured_corners {}
if {[info exists ::env(SPEF_DIR)]} {
  dict for {corner kit} $corners {
    set file $::env(SPEF_DIR)/$kit.spef
    if {[file readable $file]} {
      read_spef -corner $corner $file
      lappend measured_corners $corner
      emit "PARASITICS level=$level corner=$corner source=$file PASS"
    } else {
      emit "PARASITICS level=$level corner=$corner source=$file missing=1 [verdict 0]"
    }
  }
} elseif {[info exists ::env(WIRE_ESTIMATE)] && $::env(WIRE_ESTIMATE) eq "global_routing"} {
  estimate_parasitics -global_routing
  foreach corner [dict keys $corners] {
    lappend measured_corners $corner
    emit "PARASITICS level=$level corner=$corner source=global_routing PASS"
  }
} else {
  foreach corner [dict keys $corners] {
    emit "PARASITICS level=$level corner=$corner source=none missing=1 [verdict 0]"
  }
}

source flow/clock_model.tcl

# ARRIVALS
# Each arrival is the middle of the early and late arrival of the rising edge, as
# the port budgets take it, so the constraints' derates cancel.
proc rise_arrivals {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]
        && [string is double -strict $early] && [string is double -strict $late]} {
      dict set found $clock [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc statistics {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list $low $high $mean
}

# SINKS
# Every clock pin of a register, clock gate, memory or slice. The gates head their
# own subtrees, so they are reported apart and left out of the skew.
set sinks {}
foreach pin [get_pins -hierarchical -filter is_clock] {
  set inst [get_property $pin instance]
  if {[info exists slice_master] && [get_property $inst ref_name] eq $slice_master} {
    set kind slice
  } elseif {[get_property $inst is_clock_gate]} {
    set kind gate
  } elseif {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    set kind memory
  } elseif {[get_property $inst is_sequential]} {
    set kind flop
  } else {
    set kind other
  }
  lappend sinks [list $pin [get_full_name $pin] $kind]
}

foreach name $clock_names {
  if {![llength [get_clocks -quiet $name]]} {
    emit "CLOCK level=$level clock=$name defined=0 [verdict 0]"
  }
}

foreach corner [dict keys $corners] {
  if {$corner in $measured_corners} continue
  foreach clock $clock_names {
    emit "CLOCK level=$level clock=$clock corner=$corner unmeasured=1 limit_ps=[ps $skew_limit] [verdict 0]"
  }
}

# The sinks of each kind with their insertion delay, by corner and clock. A slice
# counts at its pin plus the model.
set kinds {flop memory slice other gate}
set top_slices {}
foreach corner $measured_corners {
  set kit [dict get $corners $corner]
  array unset found
  set unclocked {}
  foreach clock $clock_names {
    set port_arrival($clock) 0.0
    if {![llength [get_clocks -quiet $clock]]} continue
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    if {[dict exists [rise_arrivals $source $corner] $clock]} {
      set port_arrival($clock) [dict get [rise_arrivals $source $corner] $clock]
    }
    lassign [rise_slews $source $corner] early late
    emit "PORT level=$level clock=$clock corner=$corner slew_early_ps=[ps $early] slew_late_ps=[ps $late]"
  }
  foreach sink $sinks {
    lassign $sink pin name kind
    set arrivals [rise_arrivals $pin $corner]
    set reached 0
    foreach clock $clock_names {
      if {![dict exists $arrivals $clock]} continue
      set reached 1
      set insertion [expr {[dict get $arrivals $clock] - $port_arrival($clock)}]
      if {$kind eq "slice"} {
        set slews [rise_slews $pin $corner]
        set model [model_insertion $slice_dir/${slice_master}_$kit.lib $slews]
        set instance [get_full_name [get_property $pin instance]]
        dict set top_slices $corner $instance [list $insertion $slews]
        emit [format "SLICE level=%s clock=%s corner=%s instance=%s pin_ps=%s slew_early_ps=%s slew_late_ps=%s model_ps=%s sink_ps=%s" \
          $level $clock $corner $instance [ps $insertion] [ps [lindex $slews 0]] [ps [lindex $slews 1]] [ps $model] [ps [expr {$insertion + $model}]]]
        set insertion [expr {$insertion + $model}]
      }
      lappend found($clock,$kind) [list $name $insertion]
    }
    if {!$reached} { lappend unclocked $name }
  }
  emit "UNCLOCKED level=$level corner=$corner sinks=[llength $unclocked] first=[join [lrange $unclocked 0 4] ,] [verdict [expr {![llength $unclocked]}]]"

  # FIGURES
  foreach clock $clock_names {
    set leaves {}
    foreach kind $kinds {
      if {![info exists found($clock,$kind)]} continue
      set members $found($clock,$kind)
      lassign [statistics [lmap member $members { lindex $member 1 }]] low high mean
      emit [format "GROUP level=%s clock=%s corner=%s kind=%s sinks=%d insertion_min_ps=%s insertion_max_ps=%s insertion_mean_ps=%s" \
        $level $clock $corner $kind [llength $members] [ps $low] [ps $high] [ps $mean]]
      if {$kind ne "gate"} { set leaves [concat $leaves $members] }
    }
    if {![llength $leaves]} {
      emit "CLOCK level=$level clock=$clock corner=$corner sinks=0 limit_ps=[ps $skew_limit] [verdict 0]"
      continue
    }
    lassign [statistics [lmap member $leaves { lindex $member 1 }]] low high mean
    set skew [expr {$high - $low}]
    emit [format "CLOCK level=%s clock=%s corner=%s sinks=%d insertion_min_ps=%s insertion_max_ps=%s insertion_mean_ps=%s skew_ps=%s limit_ps=%s %s" \
      $level $clock $corner [llength $leaves] [ps $low] [ps $high] [ps $mean] [ps $skew] [ps $skew_limit] [verdict [expr {$skew <= $skew_limit}]]]
    set ranked [lsort -real -index 1 $leaves]
    set rank 0
    foreach member [lrange [lreverse $ranked] 0 [expr {$worst_count - 1}]] {
      emit "SINK level=$level clock=$clock corner=$corner side=late rank=[incr rank] pin=[lindex $member 0] insertion_ps=[ps [lindex $member 1]]"
    }
    set rank 0
    foreach member [lrange $ranked 0 [expr {$worst_count - 1}]] {
      emit "SINK level=$level clock=$clock corner=$corner side=early rank=[incr rank] pin=[lindex $member 0] insertion_ps=[ps [lindex $member 1]]"
    }
    if {$clock eq $slice_clock && [info exists found($clock,flop)]} {
      set top_flops($corner) [lmap member $found($clock,flop) { lindex $member 1 }]
    }
  }
}

# ACROSS THE HIERARCHY
# The arrival at a slice's registers is the top's arrival at its clock pin plus the
# slice's own insertion delay from its report. That report was measured with the
# slice's constraints driving its pin, so the model's change of insertion between
# that slew and the slew at the top's pin is added.
if {$level eq "top"} {
  set slice_figures {}
  if {[info exists ::env(SLICE_CLOCKS)] && [file readable $::env(SLICE_CLOCKS)]} {
    set group_pattern [string map [list CLOCK $slice_clock] {^GROUP level=slice clock=CLOCK corner=(\S+) kind=flop sinks=\d+ insertion_min_ps=(\S+) insertion_max_ps=(\S+) insertion_mean_ps=(\S+)}]
    set port_pattern [string map [list CLOCK $slice_clock] {^PORT level=slice clock=CLOCK corner=(\S+) slew_early_ps=(\S+) slew_late_ps=(\S+)}]
    set channel [open $::env(SLICE_CLOCKS)]
    foreach line [split [read $channel] "\n"] {
      if {[regexp $group_pattern $line -> corner low high mean]} {
        dict set slice_figures $corner flops [list $low $high $mean]
      }
      if {[regexp $port_pattern $line -> corner early late]} {
        dict set slice_figures $corner slew [list $early $late]
      }
    }
    close $channel
  }
  foreach corner [dict keys $corners] {
    set kit [dict get $corners $corner]
    foreach instance $slice_instances {
      set prefix "HIER clock=$slice_clock corner=$corner instance=$instance"
      if {![dict exists $top_slices $corner $instance] || ![info exists top_flops($corner)]
          || ![dict exists $slice_figures $corner flops] || ![dict exists $slice_figures $corner slew]} {
        emit "$prefix unmeasured=1 limit_ps=[ps $hierarchy_limit] [verdict 0]"
        continue
      }
      lassign [dict get $top_slices $corner $instance] pin_insertion slews
      set model_file $slice_dir/${slice_master}_$kit.lib
      set correction [expr {[model_insertion $model_file $slews] - [model_insertion $model_file [dict get $slice_figures $corner slew]]}]
      lassign [dict get $slice_figures $corner flops] low high mean
      set base [expr {$pin_insertion + $correction}]
      lassign [statistics $top_flops($corner)] top_low top_high top_mean
      set offset [expr {$base + $mean - $top_mean}]
      emit [format "%s pin_ps=%s slew_correction_ps=%s slice_flops_min_ps=%s slice_flops_max_ps=%s slice_flops_mean_ps=%s top_flops_min_ps=%s top_flops_max_ps=%s top_flops_mean_ps=%s slice_after_top_ps=%s top_after_slice_ps=%s offset_ps=%s limit_ps=%s %s" \
        $prefix [ps $pin_insertion] [ps $correction] [ps [expr {$base + $low}]] [ps [expr {$base + $high}]] [ps [expr {$base + $mean}]] \
        [ps $top_low] [ps $top_high] [ps $top_mean] [ps [expr {$base + $high - $top_low}]] [ps [expr {$top_high - $base - $low}]] \
        [ps $offset] [ps $hierarchy_limit] [verdict [expr {abs($offset) <= $hierarchy_limit}]]]
    }
  }
}

# RESULT
emit "CLOCK CHECK level=$level failures=$failures [expr {$failures ? "FAIL" : "PASS"}]"
close $report
if {$failures} {
  exit 1
}

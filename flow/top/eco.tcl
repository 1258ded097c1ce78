set clock_tree_built 1
source flow/load.tcl
source flow/top/band.tcl
source flow/hold_report.tcl
source flow/top/flavour_swap.tcl

# EXTRACTED WIRES
# The repair reads the routed layout's own parasitics, so that it sees the paths
# that the final stage and sign-off see, not the global route's estimate.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
stage_report 10_eco_before

# SLEW AT FAR LOADS
# Repair can leave one far load on a buffer that serves a cluster, or a small buffer
# before a long wire (a clock gate's scan enable stood 108 um from its buffer, at
# 0.33 ns against the library's 0.32 ns). Each load over the limit gets a buffer of
# its own, halfway along its wire.
set slew_buffer BUFx4_ASAP7_75t_L
proc buffer_slow_loads {round} {
  global slew_buffer dbu
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set load [get_pins [lindex $line 0]]
    # A driver's own pin on the list is slow from its loads, which are listed too
    if {[get_property $load direction] ne "input"} {
      puts [format "ECO round %s: slew %s at a driver, left to its loads" $round [lrange $line 0 2]]
      continue
    }
    set net [get_nets -of_objects $load]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set x [expr {($load_x + $driver_x) / 2.0 / $dbu}]
    set y [expr {($load_y + $driver_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $slew_buffer -load_pins [list $load] -location [list $x $y] \
      -buffer_name eco_slew_${round}_$count -net_name eco_slew_${round}_$count
    puts [format "ECO round %s: slew %s, buffer at (%.1f, %.1f)" $round [lrange $line 0 2] $x $y]
    incr count
  }
  return $count
}

# REPAIR ROUNDS
# Each round repairs on the routed layout's extraction, legalizes only the new and
# resized cells around the cells in place, and routes again only their nets. A
# second round takes the paths that the first round's new wires moved.
# Worst setup slack at SS and worst hold slack at either corner.
proc worst_slacks {} {
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
  list $setup $hold
}

# A round is kept unless it leaves a setup or hold miss that is new or deeper
# than before it. With nothing repaired, ending the incremental global route
# still moved some 5,900 nets off congested edges and the detailed router
# rerouted 3,400 of them, which once took a path in the scaling unit from
# +9.7 ps to -3.6 ps; such a round is taken back, wires and parasitics too.
proc eco_round {round} {
  global block out_dir signal_layers clock_layers platform_dir eco_setup_margin eco_hold_margin
  set before [worst_slacks]
  begin_layout_trial
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_layer_adjustments
  global_route -start_incremental
  set_repair_effort high
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp
  with_hold_cells { repair_hold_of_missing_ends -hold_margin $eco_hold_margin }
  set slew_loads [buffer_slow_loads $round]

  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} continue
    if {[[$inst getMaster] getName] ne [lindex [dict get $placed $name] 0]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement

  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
  }
  set unrouted 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $placed]}]
  puts "ECO round $round: $added cells added, $slew_loads slew loads buffered, [llength $held] held, $unrouted of [dict size $changed] changed nets unrouted"
  global_route -end_incremental -congestion_report_file $out_dir/10_eco_congestion_$round.rpt

  # A round that changed no cell is taken back before the detailed router runs:
  # rerouting alone moved the top's worst setup path by up to 5 ps.
  if {$added == 0 && [dict size $changed] == 0} {
    undo_layout_trial
    puts "ECO round $round: nothing to repair, taken back"
    stage_report 10_eco_round_$round
    return
  }

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $out_dir/10_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set after [worst_slacks]
  set worse {}
  foreach kind {setup hold} was $before now $after {
    if {$now < 0 && $now < $was} { lappend worse [format "%s %.1f ps to %.1f ps" $kind [sta::time_sta_ui $was] [sta::time_sta_ui $now]] }
  }
  if {[llength $worse]} {
    undo_layout_trial
    puts "ECO round $round: taken back, [join $worse {, }]"
  } else {
    keep_layout_trial
    puts "ECO round $round: kept"
  }
  stage_report 10_eco_round_$round
}

# CLOCK BALANCE
# The late branches of the routed tree are made faster, cell by cell, without a
# wire moving (flow/top/clock_balance.tcl), before the rounds, so that the rounds
# repair what the new arrivals do to hold. Nothing is made slower: a smaller
# drive or a delay buffer on an early branch moves pins, and once the ECO
# rounds had routed those clock nets again the skew was worse, not better (run
# top_frame_pairing). The target lies 4 ps inside the skew limit: the clock
# check, on the final stage's extraction, read the fast corner 2.8 ps above
# this stage's own figure.
source flow/top/clock_balance.tcl

# The top around the ECO slice keeps the top's tree as it is: its sign-off holds
# the tree, the logic and the placement to the top's.
set tree_frozen [expr {[info exists ::env(TREE_FROZEN)] && $::env(TREE_FROZEN)}]

# OUTER SLICES
# Their leaf buffers take the faster flavour of the same cell (see the tree stage).
foreach slice [expr {$tree_frozen ? {} : $outer_slices}] {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $slice/clk]] -filter "direction==output"]
  set leaf [get_property $driver instance]
  set twin [balance_faster_master [get_property $leaf ref_name]]
  if {$twin ne ""} {
    replace_cell $leaf [lindex [get_lib_cells */$twin] 0]
    puts "ECO: [get_full_name $leaf], the leaf of $slice, made faster ($twin)"
  }
}
set clock_balance_target [expr {$cts_max_skew - 4}]
set balanced [expr {$tree_frozen ? {} : [balance_clock_tree clk $clock_balance_target 4]}]
puts "ECO: [llength $balanced] clock tree cells made faster"
stage_report 10_eco_balanced

# ENDS FED BY THE SLICES
# Their registers' clock pins get the hold uncertainty of slice_end_hold_uncertainty
# while the rounds repair (see flow/top/settings.tcl).
set slice_outputs [get_pins -of_objects [get_cells $slice_instances] -filter "direction==output"]
set capture_pins [dict create]
foreach end [get_fanout -from $slice_outputs -endpoints_only -flat] {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $end] -filter "is_clock"] {
    dict set capture_pins [get_full_name $pin] $pin
  }
}
puts "ECO: [dict size $capture_pins] register clock pins behind the slices' outputs get a hold uncertainty of $slice_end_hold_uncertainty ps"
set_clock_uncertainty -hold $slice_end_hold_uncertainty [dict values $capture_pins]

# ENDS FED BY THE STREAM INPUTS
# Their registers' clock pins get the hold uncertainty of port_end_hold_uncertainty
# while the rounds repair (see flow/top/settings.tcl). A register that the slices
# feed too keeps the larger of the two. Clock gates are left out, since the timer
# would carry their pin's uncertainty to every register behind them.
set port_capture_pins [dict create]
foreach end [get_fanout -from [get_ports $port_end_hold_inputs] -endpoints_only -flat] {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $end] -filter "is_clock"] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_memory] || [get_property $inst is_clock_gate]} continue
    dict set port_capture_pins [get_full_name $pin] $pin
  }
}
puts "ECO: [dict size $port_capture_pins] register clock pins behind the stream inputs get a hold uncertainty of $port_end_hold_uncertainty ps"
if {[dict size $port_capture_pins]} {
  set_clock_uncertainty -hold [expr {max($port_end_hold_uncertainty, $slice_end_hold_uncertainty)}] [dict values $port_capture_pins]
}

eco_round 1
eco_round 2

# SETUP BY FLAVOUR
# Run while the ends behind the slices and the stream inputs still hold their
# larger hold uncertainty, so that the hold guard counts it.
foreach group {clk pclk} {
  set faster [speed_up_by_flavour $group $flavour_target $flavour_hold_guard $flavour_max_cells $flavour_max_passes]
  puts "ECO: [llength $faster] cells of $group's paths made faster"
}

# The constraints' own uncertainty again, for the stage's figures
unset_clock_uncertainty -hold [dict values $capture_pins]
if {[dict size $port_capture_pins]} {
  unset_clock_uncertainty -hold [dict values $port_capture_pins]
}

# The rounds' new wires can move clock wires too: the tree is balanced again where
# it left the target, and that is taken back if it leaves a new or deeper miss.
set before [worst_slacks]
set rebalanced [expr {$tree_frozen ? {} : [balance_clock_tree clk $clock_balance_target 4]}]
set after [worst_slacks]
set worse 0
foreach was $before now $after {
  if {$now < 0 && $now < $was} { set worse 1 }
}
if {$worse} {
  foreach cell $rebalanced {
    replace_cell [get_cells $cell] [lindex [get_lib_cells */[regsub {_SL$} [get_property [get_cells $cell] ref_name] _L]] 0]
  }
  puts "ECO: the second balance of the clock tree is taken back, [llength $rebalanced] cells"
} else {
  puts "ECO: [llength $rebalanced] more clock tree cells made faster after the rounds"
}
stage_report 10_eco
save_stage 10_eco

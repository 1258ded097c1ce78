# Layout steps that use the layout tool's own commands or options. The flow's
# scripts call these procedures and keep to OpenROAD's commands otherwise.

# WIRING CHECK
proc check_routed_wiring {} {
  check_wiring
}

# GDS
proc write_layout_gds {lyt cell_gds macro_pattern gds} {
  write_gds -tech $lyt -cells $cell_gds -allow_empty $macro_pattern $gds
}

# DROP ANALYSIS
# The block is fed at its supply pins, as the level above feeds it.
proc analyze_drop_at_pins {net corner} {
  analyze_power_grid -net $net -corner $corner -fed_at_ports
}

# REPAIR EFFORT
proc set_repair_effort {effort} {
  set_effort $effort
}

# ESTIMATES FROM THE EXTRACTION RULES
# Wire estimates after this follow the kit's extraction rules, until the next
# set_wire_rc or set_layer_rc.
proc estimate_wires_by_rules {rules} {
  set_extraction_rules_file $rules
}

# CLOCK TREE WITH COPIED CLOCK GATES
# Clock gates may be copied per sink cluster, so that no gate is clocked far ahead
# of the registers it feeds. The tree is balanced for its sinks alone: it puts
# no skew on purpose into the tree for the data paths, and stays within the
# skew limit.
proc build_clock_tree_cloning_gates {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew -clone_clock_gates -no_timing
}

# CLOCK TREE WITHIN A SKEW LIMIT
# The limit bounds what the tree may spend on the data paths.
proc build_clock_tree_within {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# SETUP REPAIR IN SMALL STEPS
# Repair changes only a few cells at a time, each step timed, so that it does not
# flood a crowded region with buffers.
proc repair_setup_in_small_steps {args} {
  repair_timing {*}$args -few_cells
}

# HOLD REPAIR OF MISSING ENDS ONLY
# Ends that already meet the hold margin get no padding buffers.
proc repair_hold_of_missing_ends {args} {
  repair_timing -hold {*}$args -hold_missed_only
}

# SETUP REPAIR THAT MAY REBUILD LOGIC
# Cones of logic may be written anew, also where pin swaps are left out; cells
# marked dont_touch stay as they are.
proc repair_setup_rebuilding_logic {args} {
  repair_timing {*}$args -remap
}

# TRIALS
# A step that can be taken back: the design, its wiring and its parasitics
# return to what they were when the trial began.
proc begin_layout_trial {} {
  begin_trial
}
proc keep_layout_trial {} {
  end_trial -keep
}
proc undo_layout_trial {} {
  end_trial -undo
}

# SETUP REPAIR WITHOUT THRESHOLD SWAPS
# Cells keep their threshold voltage; sizing, buffering and logic changes remain.
proc repair_setup_keeping_thresholds {args} {
  repair_timing {*}$args -skip_vt_swap
}

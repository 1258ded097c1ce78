source flow/load.tcl

# CLOCK TREE
# The tree's wires are estimated on M5 (19 ohm/um) rather than by the platform's
# average clock wire, which is near three times worse.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew
detailed_placement

# REPAIR BEHIND THE TREE
# The port budgets count from the mean arrival at the registers, which exists only
# now, so the constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
stage_report 8_cts
save_stage 8_cts

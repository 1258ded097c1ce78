source flow/load.tcl

# CLOCK TREE
# The tree's wires are estimated on M5 (19 ohm/um) rather than by the platform's
# average clock wire, which is near three times worse.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
build_clock_tree_within $cts_max_skew -root_buf $cts_root_buffer -buf_list $cts_buffers
detailed_placement

# CHAINS BY LEAF
source flow/scan_reorder.tcl
set scan_masters [lmap {plain scan} $scan_pairs { set scan }]
set scan_bits {}
for {set bit 0} {$bit < $scan_chains} {incr bit} { lappend scan_bits $bit }
reorder_chains_by_leaf $scan_bits

# REPAIR BEHIND THE TREE
# The port budgets count from the mean arrival at the registers, which exists only
# now, so the constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# Only ends under the margin are repaired. Padding the ends that met it narrowly
# took 1,004 more cells at global route, for ends that met hold already.
source flow/hold_report.tcl
report_hold_ends before_repair $hold_margin
with_hold_cells { repair_hold_of_missing_ends -hold_margin $hold_margin }
report_hold_cells 8_cts
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
stage_report 8_cts
save_stage 8_cts

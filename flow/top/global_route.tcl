set clock_tree_built 1
source flow/load.tcl
source flow/top/band.tcl
estimate_wires_by_rules $platform_dir/rcx_patterns.rules

# GLOBAL ROUTE
# Signals use M2 to M7 with the band's adjustments; M8 and M9 hold only the supplies.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_adjustments
global_route -guide_file $out_dir/9_global_route.guide \
  -congestion_report_file $out_dir/9_global_route_congestion.rpt -verbose
report_band $out_dir/9_global_route.guide

# REPAIR ON ROUTES
# The repair changes only the cells of failing paths. Sizing and buffering the
# whole design here took 9,800 buffers for 99 failing ends of -31 ps, and the
# incremental route overflowed by 460 tracks where it had 135 before.
estimate_parasitics -global_routing
repair_setup_in_small_steps -setup -setup_margin $setup_margin
source flow/hold_report.tcl
with_hold_cells { repair_hold_of_missing_ends -hold_margin $hold_margin }
report_hold_cells 9_global_route
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/9_global_route_congestion_final.rpt

estimate_parasitics -global_routing
stage_report 9_global_route
save_stage 9_global_route

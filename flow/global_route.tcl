set clock_tree_built 1
source flow/load.tcl

# GLOBAL ROUTE
# Signals use M2 to M6; M1 holds the cells' own pins and the rails. The band's
# obstruction keeps every route off M6 there.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $out_dir/9_global_route_congestion.rpt -verbose

# REPAIR ON ROUTES
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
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

source flow/load.tcl
source flow/top/band.tcl

# ROUTABILITY OF THE PLACEMENT
# A global route of the placed design, without repair, for its overflow and the
# band's use; the database is not saved.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_adjustments
global_route -allow_congestion -guide_file $out_dir/route_check.guide \
  -congestion_report_file $out_dir/route_check_congestion.rpt -verbose
report_band $out_dir/route_check.guide

set clock_tree_built 1
source flow/load.tcl

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out_dir/10_detail_route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M6 \
  -verbose 1

save_stage 10_detail_route

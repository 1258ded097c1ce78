set clock_tree_built 1
source flow/load.tcl

# DETAILED ROUTE
# The router keeps to the signal layers, so M1 holds only the cells' own shapes. A
# wire that it drew over a cell's M1 pin came out a few nm off the pin's via, which
# the kit's rule on V0 and M1 widths does not allow.
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/10_detail_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

save_stage 10_detail_route

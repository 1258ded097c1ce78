set clock_tree_built 1
source flow/load.tcl
source flow/top/band.tcl
source $::env(CHANGES)

# NEW SLICE SHAPES
# The database keeps the abstract that the top was routed on. The shapes that the
# new abstract adds are laid over it as obstructions, so that the router keeps
# clear of both, and the top's nets that pass near them are routed again.
set master [[ord::get_db] findMaster $slice_master]
foreach shape $changed_shapes {
  lassign $shape layer_name x1 y1 x2 y2
  odb::dbBox_create $master [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_adjustments
global_route -start_incremental
set unrouted 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "RELINK [llength $changed_shapes] shapes added to $slice_master, $unrouted of [llength $changed_nets] nets near them unrouted"
global_route -end_incremental -congestion_report_file $out_dir/10_relink_congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/10_relink_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
stage_report 10_relink
save_stage 10_relink

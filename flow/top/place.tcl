source flow/load.tcl
source flow/top/band.tcl

# REPAIR AND LEGAL PLACEMENT
# As in the slice, but the placer sees the routing adjustments, so that the
# band's nets and the crowd above the state memories count in its spreading.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_adjustments
set_repair_effort $repair_effort
global_placement -timing_driven -routability_driven -incremental -density $place_density
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement
repair_setup_keeping_thresholds -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
stage_report 7_place
save_stage 7_place

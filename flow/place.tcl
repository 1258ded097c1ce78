source flow/load.tcl

# REPAIR AND LEGAL PLACEMENT
# The stitched chains are new nets, so the placement is refined before repair.
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
stage_report 7_place
save_stage 7_place

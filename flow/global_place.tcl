source flow/load.tcl

# FIRST PLACEMENT
# Places the scan flops for the stitch by location; the chains do not exist yet.
global_placement -timing_driven -density $place_density

save_stage 5_global_place

source flow/load.tcl

# FIRST PLACEMENT
# Places the scan flops for the stitch by location; the chains do not exist yet.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

save_stage 5_global_place

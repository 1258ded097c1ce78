set clock_tree_built 1
source flow/load.tcl

# NETLIST OF THE LAST STAGE
# The equivalence check reads the netlist of the stage that the top's flow has
# reached, with the scan chains stitched and the tree and repair cells in.
write_verilog $out_dir/$::env(STAGE_NAME).v

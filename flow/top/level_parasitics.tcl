source flow/platform.tcl

# NETLIST AND PARASITICS OF A ROUTED LEVEL
# For flat timing: the level's netlist and its extracted wires, in the folders
# that flat_timing.tcl reads. The kit has one set of extraction rules, so the
# fast corner takes the same file as the slow one.
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/layout $out_dir/parasitics
read_db $::env(IN_DB)
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_verilog $out_dir/layout/final.v
write_spef $out_dir/parasitics/SS.spef
file copy -force $out_dir/parasitics/SS.spef $out_dir/parasitics/FF.spef

source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set out_dir $::env(OUT_DIR)
set corner $::env(VIEW_CORNER)

# ONE CORNER
# Each corner's model is written in a session of its own. With several corners
# loaded, every model takes the slow corner's clock-to-output.
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $::env(IN_DB)

# EXTRACTED WIRES
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# CONSTRAINTS
# Read behind the extraction, so that the port budgets count from the routed tree.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# MODEL
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set out_dir $::env(OUT_DIR)
set corners $::env(CORNERS)
set mode $::env(MODE)

# DESIGN AND WIRES
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $::env(IN_DB)
foreach corner $corners {
  read_spef -corner $corner $out_dir/${design}_$corner.spef
}

# CONSTRAINTS
# Read behind the tree, so that the port budgets count from the registers' mean
# clock arrival, and written out with that reference pin. One mode a session, as
# the arrival is found on the mode's own case analysis.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out_dir/${design}_$mode.sdc
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

source flow/platform.tcl
if {[info exists ::env(LEVEL)]} {
  source flow/$::env(LEVEL)/settings.tcl
}

set top $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Only LVT is given here; layout may swap late cells to SLVT within the design's share.
read_liberty -dont_use $dont_use {*}[corner_libs SS L]
read_lef $tech_lef {*}[lrange $cell_lefs 0 0] {*}$macro_lefs
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
# Registers keep their names and stay, also where equal or constant, so that the
# netlist pairs with the RTL register by register.
read_rtl -top $top {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort high -stages $out_dir/synth_stages
report_results
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v

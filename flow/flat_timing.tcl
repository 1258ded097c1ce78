source flow/platform.tcl

# INPUTS
# Each level's final netlist and extracted parasitics, as the sign-off runs of
# the slice and the top leave them. The mode is func or shift.
set mode $::env(FLAT_MODE)
set out_dir $::env(OUT_DIR)
set top_dir $::env(TOP_SIGNOFF)
set slice_dir $::env(SLICE_SIGNOFF)
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
set corners {slow SS fast FF}
file mkdir $out_dir

# LIBRARIES
# The slices are read as their netlists, so only the cells and the memories are
# needed, the register file of the slice among them.
set macro_names {fakeregfile_128x64 fakeram7_64x256 fakeram_256x128}
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]
define_corners {*}[dict keys $corners]
dict for {corner kit} $corners {
  foreach lib [corner_libs $kit] { read_liberty -corner $corner $lib }
}

# DESIGN
read_verilog $slice_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design cgd_top

# PARASITICS
dict for {corner kit} $corners {
  read_spef -corner $corner $top_dir/parasitics/$kit.spef
  foreach name $slice_instances {
    read_spef -corner $corner -path $name $slice_dir/parasitics/$kit.spef
  }
}

# CONSTRAINTS
# The top's constraints at the mode's periods, with scan_en left free, so that
# no clock gate is held and every register keeps its clock. As in the layout
# flow, scan_en's paths take 14 core periods: it changes only at the shift rate,
# and across the die and into the slices its tree is about 2.7 ns deep.
if {$mode eq "shift"} {
  set clk_period 10000
  set pclk_period 10000
  set scan_share 0.3
} else {
  set clk_period 709
  set pclk_period 10000
  set scan_share 0.1
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source constraints/cgd_top_flow.sdc
set_propagated_clock [all_clocks]

# The slice's register file has a typical view only, as in the slice's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# CHECKS
# Unclocked registers and unconstrained endpoints fail the run, as do setup at
# the slow corner and hold at both.
source flow/top/constraint_gaps.tcl
set gaps [constraint_gaps]
set unclocked_pins [dict get $gaps unclocked]
set unconstrained [concat [dict get $gaps unconstrained] [dict get $gaps no_input_delay]]
set unloaded [dict get $gaps unloaded]
set bounded [dict get $gaps bounded]
set failures {}
if {[llength $unclocked_pins]} { lappend failures "[llength $unclocked_pins] unclocked registers" }
if {[llength $unconstrained]} { lappend failures "[llength $unconstrained] unconstrained endpoints" }

set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
set hold_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
set hold_fast [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$setup < 0} { lappend failures "setup" }
if {$hold_slow < 0 || $hold_fast < 0} { lappend failures "hold" }

set report [open $out_dir/$mode.rpt w]
puts $report "unclocked: $unclocked_pins\nunconstrained: $unconstrained"
puts $report "inputs that drive nothing: $unloaded\nbounded from the reset pins alone: $bounded"
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $out_dir/$mode.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} >> $out_dir/$mode.rpt
report_checks -path_delay min -scenes slow -group_path_count 20 -format end >> $out_dir/$mode.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $out_dir/$mode.rpt
report_checks -path_delay min -scenes fast >> $out_dir/$mode.rpt

set line [format "FLAT %s setup_wns_ps %.1f setup_tns_ps %.1f hold_slow_ps %.1f hold_fast_ps %.1f unclocked %d unconstrained %d" \
  $mode $setup $setup_tns $hold_slow $hold_fast [llength $unclocked_pins] [llength $unconstrained]]
puts $line
if {[llength $failures]} {
  error "flat timing in $mode fails: [join $failures {, }]; see $out_dir/$mode.rpt"
}

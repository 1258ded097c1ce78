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
# no clock gate is held and every register keeps its clock.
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
source constraints/cgd_top.sdc
set_propagated_clock [all_clocks]

# The slice's register file has a typical view only, as in the slice's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# CHECKS
# Unclocked registers and unconstrained endpoints fail the run, as do setup at
# the slow corner and hold at both. check_setup also names input ports that
# drive nothing (the unread tlast inputs and the unused APB data bits) and the
# reset synchronizers' first stages, which only the set_max_delay from the reset
# pins bounds. Those, ports with no load and ends with a timed path are not counted.
with_output_to_variable unclocked { check_setup -verbose -no_clock }
with_output_to_variable listed { check_setup -verbose -unconstrained_endpoints }
set unclocked_pins {}
foreach line [split $unclocked "\n"] {
  if {[string match "  *" $line]} { lappend unclocked_pins [string trim $line] }
}
set unconstrained {}
set unloaded {}
set bounded {}
set reset_ports [get_ports {rst_n presetn}]
foreach line [split $listed "\n"] {
  if {![string match "  *" $line]} continue
  set name [string trim $line]
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    set net [get_nets -quiet -of_objects $port]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unloaded $name
      continue
    }
  }
  with_output_to_variable path { report_checks -to $name -path_delay max -format end }
  if {![string match "*No paths found*" $path] && [string match "*slack*" $path]} continue
  with_output_to_variable path { report_checks -unconstrained -from $reset_ports -to $name -path_delay max }
  if {[string match "*Startpoint*" $path]} { lappend bounded $name; continue }
  lappend unconstrained $name
}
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

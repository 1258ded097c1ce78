source flow/platform.tcl
source tools/layout_hooks.tcl
source flow/$::env(LEVEL)/settings.tcl
set out_dir $::env(OUT_DIR)

# CORNERS
define_corners slow fast
foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
foreach lib [corner_libs FF] { read_liberty -corner fast $lib }

# DESIGN
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_verilog $::env(NETLIST)
  link_design $design
}
# Stages behind the tree set clock_tree_built first, so that the port budgets count
# from the registers' mean arrival and the clocks are propagated.
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use

# WIRES
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Saves the stage's database and DEF under its name. Cells added since the grid
# (scan flops, buffers, tree cells) get their supplies first.
proc save_stage {name} {
  global out_dir block
  if {[llength [$block getGlobalConnects]]} {
    global_connect
  }
  write_db $out_dir/$name.odb
  write_def $out_dir/$name.def
}

# Figures of a stage: setup at the slow corner, hold at both, area and cells.
proc stage_report {name} {
  global out_dir block
  set file $out_dir/$name.rpt
  set setup_wns [sta::worst_slack_scene [sta::find_scene slow] max]
  set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
  set hold_slow [sta::worst_slack_scene [sta::find_scene slow] min]
  set hold_fast [sta::worst_slack_scene [sta::find_scene fast] min]
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { incr cells }
  }
  set line [format "FIGURES %s setup_wns_ps %.1f setup_tns_ps %.1f hold_slow_ps %.1f hold_fast_ps %.1f cells %d" \
    $name [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_slow] [sta::time_sta_ui $hold_fast] $cells]
  puts $line
  set out [open $file w]
  puts $out $line
  close $out
  report_design_area >> $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $file
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} >> $file
  report_checks -path_delay min -scenes fast >> $file
}

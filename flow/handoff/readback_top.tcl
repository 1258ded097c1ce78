source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set view_dir $::env(VIEW_DIR)
set corners $::env(CORNERS)
set mode $::env(MODE)
set faults {}

# LIBRARIES
# The slice enters as its own timing model of each corner, from SLICE_DIR.
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}

# NETLIST
read_verilog $view_dir/$design.v
link_design $design
if {![llength [get_cells -quiet *]]} {
  error "$view_dir/$design.v links no instance of $design"
}
set slices [get_cells -quiet -filter "ref_name == $slice_master" *]
foreach name $slice_instances {
  set cell [get_cells -quiet $name]
  if {![llength $cell] || [get_property $cell ref_name] ne $slice_master} {
    lappend faults "$name is no instance of $slice_master"
  } elseif {![llength [get_lib_cells -quiet -of_objects $cell]]} {
    lappend faults "$name has no timing model"
  }
}
if {[llength $slices] != [llength $slice_instances]} {
  lappend faults "[llength $slices] instances of $slice_master, where the top holds [llength $slice_instances]"
}
puts [format "READBACK NETLIST %s.v: %d instances, %d nets, %d of %s (%s)" $design [llength [get_cells *]] \
  [llength [get_nets *]] [llength $slices] $slice_master [join [lsort [lmap cell $slices { get_full_name $cell }]] " "]]

# CONSTRAINTS AND PARASITICS
read_sdc $view_dir/${design}_$mode.sdc
foreach corner $corners {
  read_spef -corner $corner $view_dir/${design}_$corner.spef
}

# ANNOTATION
# Every driver with a load must have its wires from the SPEF. A driver whose net
# has no load has no wire to extract, and is counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no counts in the report of report_parasitic_annotation:\n$annotation"
}
set listed [regexp -inline {Found \d+ unannotated drivers\.?\n(.*?)Found \d+ partially} $annotation]
set drivers [lindex $listed 1]
if {[llength $drivers] != $unannotated} {
  error "report_parasitic_annotation lists [llength $drivers] of $unannotated unannotated drivers"
}
set loaded {}
foreach name $drivers {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} { lappend loaded $name }
}
puts "READBACK ANNOTATION: $unannotated unannotated drivers, [llength $loaded] of them with loads, $partial in part"
foreach name [lrange $loaded 0 19] { puts "UNANNOTATED $name" }
if {[llength $loaded]} { lappend faults "[llength $loaded] drivers with loads have no parasitics" }
if {$partial > 0} { lappend faults "$partial drivers have parasitics in part" }

# TIMING
set slow [lindex $corners 0]
set fast [lindex $corners end]
report_checks -path_delay max -scenes $slow -group_path_count 3 -format end
report_checks -path_delay min -scenes $fast -group_path_count 3 -format end
report_checks -path_delay max -scenes $slow -through [get_pins [lindex $slice_instances 0]/ul_valid]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $fast] min]]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend faults "no timed path ($value)"
  }
}
puts [format "READBACK TIMING %s: setup %.1f ps at %s, hold %.1f ps at %s" $mode $setup $slow $hold $fast]

if {[llength $faults]} {
  foreach fault $faults { puts "FAULT $fault" }
  error "the top's read-back fails: [join $faults {; }]"
}
puts "READBACK TOP PASS"

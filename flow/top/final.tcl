set clock_tree_built 1
source flow/load.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement
check_routed_wiring

# CHECK LINES
# check_placement stops the stage on a fault, so the line after it records a pass.
puts "PLACEMENT legal, [llength [$block getInsts]] instances"
set supply_pins 0
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} { lappend open_supply [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
puts "SUPPLY [llength $open_supply] of $supply_pins supply pins unconnected [lrange $open_supply 0 9]"
check_power_grid -net VDD
check_power_grid -net VSS

# VIEWS
# The database and DEF are written ahead of extraction, which drops the router's
# patches. The GDS leaves the slices empty, and the memories have no drawn layout
# in the kit; the slice's own GDS is merged into it afterwards.
save_stage 11_final
write_verilog $out_dir/11_final.v
write_layout_gds $platform_dir/KLayout/asap7.lyt \
  [lmap vt $flavours { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }] \
  "fake.*|$slice_master" $out_dir/11_final.gds

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $out_dir/11_final.spef
report_clock_skew
report_check_types -max_slew -max_capacitance -violators
source flow/top/constraint_gaps.tcl
set gaps [constraint_gaps]
set report [open $out_dir/11_final_setup.rpt w]
foreach kind {unclocked no_input_delay unconstrained} {
  foreach name [dict get $gaps $kind] { puts $report "$kind $name" }
}
close $report
puts "REPORT $out_dir/11_final_setup.rpt"
puts "SET APART inputs that drive nothing: [dict get $gaps unloaded]; reset pins under set_max_delay: [dict get $gaps reset_pins];\
 ends bounded from the reset pins alone: [dict get $gaps bounded]"
stage_report 11_final

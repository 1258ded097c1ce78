source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set out_dir $::env(OUT_DIR)
set corners $::env(CORNERS)
file mkdir $out_dir

read_db $::env(IN_DB)
set tech [ord::get_db_tech]

# VIA RESISTANCE
# The routed database holds the via resistance that the flow set. setRC.tcl is
# not sourced again: without Liberty its values count as ohms, not kilohms (17.2
# at V1 becomes 0.0172), which takes the vias out of the SPEF. A cut layer up to
# the top routing layer with less than 1 ohm holds such a value or none.
set top_layer [lindex [split $signal_layers -] end]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT" || [$layer getName] eq "V0"} continue
  if {[[$layer getLowerLayer] getRoutingLevel] >= [[$tech findLayer $top_layer] getRoutingLevel]} break
  set ohms [$layer getResistance]
  puts [format "VIA %s %.2f ohm" [$layer getName] $ohms]
  if {$ohms < 1.0} {
    error "cut layer [$layer getName] has [format %.4f $ohms] ohm in $::env(IN_DB)"
  }
}

# EXTRACTION
# The kit's rules hold one model, so every corner is written from the same
# extraction under its own name. Rules with more models need a corner map here.
set rules_file $platform_dir/rcx_patterns.rules
set rules [open $rules_file]
set models [llength [regexp -all -inline -line {^DensityModel \d+} [read $rules]]]
close $rules
if {$models != 1} {
  error "$rules_file holds $models models; map the corners to them"
}
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $rules_file
foreach corner $corners {
  write_spef $out_dir/${design}_$corner.spef
  puts "SPEF $corner $out_dir/${design}_$corner.spef, [file size $out_dir/${design}_$corner.spef] bytes"
}

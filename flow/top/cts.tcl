source flow/load.tcl

# WIRE ESTIMATES
# The stage estimates wires from the extraction rules, for the tree, the repair
# and the stage's figures. On the flow's own values clock wires come out about
# twice as slow as extracted, and a tree balanced on them reached the slices
# across the channels 25 to 30 ps before the registers once routed.
estimate_wires_by_rules $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CLOCK TREE
# The memories and slices stay on the clock net as sinks. The slices' Liberty
# views give the insertion delay of their own trees (max_clock_tree_path), which
# the builder balances against the top's registers, so each slice pin is reached
# that much earlier than the top's registers.
# A clock gate of a wide bank stood at the head of its own subtree, up to 260 ps
# ahead of its registers, which left its enable path 160 ps short. The gates
# are copied by cluster, so that each copy sits near its registers.
# The tree is balanced for its sinks alone. Built with an eye on the data paths,
# it held skew on purpose (the builder kept 52 ps back for what routing may add
# to such a tree, over the 30 ps limit), and the routed top read 53.5 ps of skew
# at SS; balanced alone, 36.6 ps (run top_clock_skew_6).
build_clock_tree_cloning_gates $cts_max_skew -root_buf $cts_root_buffer -buf_list $cts_buffers

# OUTER SLICES
# The outer slices' clock pins face the channels, which have no rows, so their
# leaf buffers stand at the centre strip's edges and drive wires of 120 um across
# the inner slices. Routed, their registers came out 20 to 29 ps after the top's,
# against the 20 ps that the port budgets allow, and with them the level's skew
# at FF reached 40 ps. A wire's delay is nearly the same at SS and FF, where the
# buffers' delay halves, so delaying the rest of the tree by a strong buffer made
# them 37 ps early at SS and still late at FF (run top_clock_outer_slices). Every
# other load of the cell where the slices' branches part gets one small buffer
# beside it, and the ECO stage gives the outer slices' leaf buffers the faster
# flavour on the routed tree. Made here, that swap had the repair behind the tree
# move 15,000 more cells to SLVT for a skew that the placement's wires misjudge.
set slice_chains [dict create]
foreach slice $slice_instances {
  set cells {}
  set pin [get_pins $slice/clk]
  while {[llength $pin]} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} break
    set inst [get_property $driver instance]
    if {![string match BUF* [get_property $inst ref_name]]} break
    lappend cells [get_full_name $inst]
    set pin [get_pins -quiet [get_full_name $inst]/A]
  }
  dict set slice_chains $slice $cells
}
set branch ""
foreach cell [dict get $slice_chains [lindex $slice_instances 0]] {
  if {[llength [lmap slice $slice_instances { if {$cell ni [dict get $slice_chains $slice]} continue; set slice }]] == [llength $slice_instances]} {
    set branch $cell
    break
  }
}
if {$branch eq ""} { error "the slices' clock branches share no buffer" }
set outer_cells [concat {*}[lmap slice $outer_slices { dict get $slice_chains $slice }]]
set loads [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins $branch/Y]] -filter "direction==input"] {
  if {[get_full_name [get_property $pin instance]] in $outer_cells} continue
  set pin
}]
foreach load $loads {
  lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
  insert_buffer -buffer_cell $outer_slice_delay -load_pins [list $load] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clkbuf_outer_delay -net_name clknet_outer_delay
}
puts "CLOCK outer slices [join $outer_slices {, }] ahead of [llength $loads] loads of $branch, each behind a $outer_slice_delay"
detailed_placement

# CHAINS BY LEAF
# Each chain keeps its flops, ports and length (flow/scan_reorder.tcl).
source flow/scan_reorder.tcl
set scan_masters [lmap {plain scan} $scan_pairs { set scan }]
reorder_chains_by_leaf [concat {*}[dict values $scan_domains]]

# Latest clock arrival at the top's registers (mean and range), at each slice's
# clock pin and at each memory, at the slow corner.
proc report_clock_arrivals {} {
  global block slice_instances macro_names scan_masters
  set sum 0.0
  set count 0
  set low 1e9
  set high -1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    incr count
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  puts [format "CLOCK registers: mean %.1f ps, %.1f to %.1f ps, %d registers" [expr {$sum / $count}] $low $high $count]
  foreach name $slice_instances {
    puts [format "CLOCK %s/clk at %.1f ps" $name [get_property [get_pins $name/clk] arrival_max_rise]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_names} continue
    puts [format "CLOCK %s/clk at %.1f ps" [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
  }
}

# REPAIR BEHIND THE TREE
# The port budgets count from the mean arrival at the registers, which exists only
# now, so the constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals
repair_timing -setup -setup_margin $setup_margin
# Hold repair here also pads the ends that meet hold narrowly. Without the
# padding, scan_en's paths into the APB core missed hold by 0.6 ps at SS in flat
# timing, whose port budgets count from a mean arrival that takes in the slices'
# registers too. The later stages mend missing ends only.
source flow/hold_report.tcl
report_hold_ends before_repair $hold_margin
with_hold_cells { repair_timing -hold -hold_margin $hold_margin }
report_hold_cells 8_cts
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_arrivals
stage_report 8_cts
save_stage 8_cts

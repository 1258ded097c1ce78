source flow/load.tcl

# MEMORIES OFF THE TREE
# The tree builder puts memories and hardened blocks on one macro tree, which
# clocked the memories well ahead of the registers that feed them. Their clock
# pins leave the clock net for the build and join the register tree after it.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} continue
  set pin [$inst findITerm clk]
  lappend memory_clocks $pin
  $pin disconnect
}

# CLOCK TREE
# The slices stay on the clock net as sinks. Their Liberty views give the
# insertion delay of their own trees (max_clock_tree_path), which the builder
# balances against the top's registers, so each slice pin is reached that much
# earlier than the top's registers.
# A clock gate of a wide bank stood at the head of its own subtree, up to 260 ps
# ahead of its registers, which left its enable path 160 ps short. The gates
# are copied by cluster, so that each copy sits near its registers.
build_clock_tree_cloning_gates -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew

# MEMORIES ON THE REGISTER TREE
# Each memory gets a buffer of its own beside its clock pin, fed from the net of
# the tree, above any clock gate, whose arrival plus the buffer comes closest to
# the mean arrival at the registers, among the nets within reach (or the nearest
# one). The nearest leaf alone was up to 95 um away and clocked the memories
# over 100 ps late.
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ni $::cts_buffers} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set scan_masters [lmap {plain scan} $scan_pairs { set scan }]
estimate_parasitics -placement
set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  incr count
}
set register_mean [expr {$sum / $count}]
set sources {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; break }
  }
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $cts_buffers} continue
  if {![clock_root $net]} continue
  set box [[$driver getInst] getBBox]
  set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  lappend sources [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $arrival]
}
if {![llength $sources]} { error "no ungated net of the clock tree for the memories" }
set memory_index 0
foreach pin $memory_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e9
  foreach source $sources {
    lassign $source net source_x source_y arrival
    set nearest [expr {min($nearest, (abs($source_x - $x) + abs($source_y - $y)) / double($dbu))}]
  }
  set reach [expr {max($memory_clock_reach, $nearest)}]
  set best {}
  set best_cost 0
  foreach source $sources {
    lassign $source net source_x source_y arrival
    set length [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
    if {$length > $reach} continue
    set cost [expr {abs($arrival + $memory_buffer_delay + $memory_wire_delay * $length - $register_mean)}]
    if {$best eq "" || $cost < $best_cost} { set best $source; set best_cost $cost }
  }
  lassign $best net source_x source_y arrival
  $pin connect $net
  set buffer [insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins [[$pin getInst] getName]/clk] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name memory_clock_$memory_index -net_name memory_clock_$memory_index]
  incr memory_index
  puts [format "CLOCK %s from %s (%.1f ps), %.1f um; register mean %.1f ps" [[$pin getInst] getName] [$net getName] $arrival \
    [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}] $register_mean]
}
detailed_placement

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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_arrivals
stage_report 8_cts
save_stage 8_cts

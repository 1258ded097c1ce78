set clock_tree_built 1
source flow/load.tcl
set db [ord::get_db]

# START
# The frozen cells are held where they stand; fill comes back at the end.
remove_fillers
set frozen_master [dict create]
set frozen_status [dict create]
foreach inst [$block getInsts] {
  dict set frozen_master [$inst getName] [[$inst getMaster] getName]
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental

# CONE EDITS
# Nets are kept by name, since a swept net is destroyed.
set touched [dict create]
set sweep_nets {}
set added_cells {}

proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

proc net_of {ref} {
  global block
  lassign $ref kind name pin
  switch $kind {
    db {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "ECO: no instance $name in the database" }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_$pin"]
        $iterm connect $net
      }
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
  }
  touch $net
  return $net
}

proc eco_cell {name master connections} {
  global block db added_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin ref} $connections {
    [$inst findITerm $pin] connect [net_of $ref]
  }
  lappend added_cells $inst
}

# The register below it in the same bank lends the clock leaf, the scan enable and
# its place in the scan chain, which the new flop joins right behind it.
# The new flop takes the escaped form of its name, which the database gives the
# registers read from the netlist; a plain bracket would read as a bus bit.
proc eco_flop {name master connections} {
  global block
  set stored [string map {[ \\[ ] \\]} $name]
  eco_cell $stored $master $connections
  set inst [$block findInst $stored]
  regexp {^(.*)\[(\d+)\](.*)$} $name -> head bit tail
  set sibling NULL
  for {set index [expr {$bit - 1}]} {$index >= 0 && $sibling eq "NULL"} {incr index -1} {
    set sibling [$block findInst "$head\[$index\]$tail"]
  }
  if {$sibling eq "NULL"} { error "ECO: no register beside $name" }
  foreach pin {CLK SE} {
    set net [[$sibling findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set link [scan_next [[$sibling findITerm QN] getNet]]
  set chain_net [$link getNet]
  $link disconnect
  $link connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect [[$sibling findITerm QN] getNet]
  touch $chain_net
  touch [[$sibling findITerm QN] getNet]
  lappend ::sweep_nets [$chain_net getName]
}

# The scan input or scan_out port that follows a flop's QN, through the buffers and
# inverter pairs that repair put on the chain.
proc scan_next {net} {
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [scan_next [$out getNet]]
        if {$found ne "NULL"} { return $found }
      }
    }
  }
  return NULL
}

proc eco_connect {name pin ref} {
  global block
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $ref]
  if {$old ne "NULL"} {
    touch $old
    lappend ::sweep_nets [$old getName]
  }
}

source $::env(CONES)
puts "ECO [llength $added_cells] cells added from the new cones"

# SWEEP
# Gates whose outputs no longer reach a load go, back to the registers. Sequential
# cells and macros stay.
set removed {}
while {[llength $sweep_nets]} {
  set name [lindex $sweep_nets end]
  set sweep_nets [lrange $sweep_nets 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads]} continue
  set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
  foreach driver $drivers {
    if {[regexp {^(SDF|DFF|ICG|fake)} [[$driver getMaster] getName]]} continue
    set live 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        foreach other [[$iterm getNet] getITerms] { if {![$other isOutputSignal]} { set live 1 } }
        if {[llength [[$iterm getNet] getBTerms]]} { set live 1 }
      } else {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {$live} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set output [$iterm getNet]
        dict unset touched [$output getName]
        $iterm disconnect
        odb::dbNet_destroy $output
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      touch [$block findNet $input]
      lappend sweep_nets $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "ECO [llength $removed] dead cells removed"
set out [open $out_dir/eco_removed.txt w]
puts $out [join [lsort $removed] \n]
close $out

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the placed cells that it connects, and the
# legalizer moves only the new cells.
proc place_near {insts} {
  global block
  set left $insts
  for {set round 0} {$round < 20 && [llength $left]} {incr round} {
    set still {}
    foreach inst $left {
      set xs 0
      set ys 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE" || [$peer getPlacementStatus] eq "UNPLACED"} continue
          if {[[$peer getMaster] isBlock]} continue
          lassign [$peer getLocation] x y
          incr xs $x
          incr ys $y
          incr count
        }
      }
      if {$count == 0} {
        lappend still $inst
        continue
      }
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      $inst setPlacementStatus PLACED
    }
    set left $still
  }
  if {[llength $left]} { error "ECO: [llength $left] new cells connect no placed cell" }

  # A few rounds of moving each new cell to the mean of all its neighbours, new ones
  # included, pull the chains of new cells together. Wide nets are left out of the
  # mean, since they would pull every cell to one place.
  for {set round 0} {$round < 10} {incr round} {
    foreach inst $insts {
      set xs 0
      set ys 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [[$peer getMaster] isBlock]} continue
          lassign [$peer getLocation] x y
          incr xs $x
          incr ys $y
          incr count
        }
      }
      if {$count} { $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}] }
    }
  }
}

# Unchanged frozen cells are LOCKED from here to the end of each legalization, so that
# neither the repair's room-making nor the legalizer shifts them.
proc hold_frozen {} {
  global block frozen_master
  set held 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen_master $name]} continue
    if {[[$inst getMaster] getName] ne [dict get $frozen_master $name]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr held
    }
  }
  return $held
}

proc legalize_new {} {
  global block frozen_status
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $frozen_status $name]
    }
  }
  check_placement
}

place_near $added_cells
puts "ECO [hold_frozen] frozen cells held in legalization"
legalize_new

# ROUTES OF THE TOUCHED NETS
proc unroute {names} {
  global block
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

puts "ECO [unroute [dict keys $touched]] of [dict size $touched] touched nets unrouted"
global_route -end_incremental -congestion_report_file $out_dir/eco_global_route_congestion.rpt
estimate_parasitics -global_routing
stage_report eco_edit

# REPAIR
# The frozen cells are locked and marked dont_touch, and pin swaps, cloning, buffer
# removal and the last pass, which may change the clock tree, are left out. Every net
# whose pins change then belongs to a new or resized cell.
proc changed_nets {} {
  global block frozen_master
  set names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_master $name] && [[$inst getMaster] getName] eq [dict get $frozen_master $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set names [$net getName] 1 }
    }
  }
  return [dict keys $names]
}

set before [changed_nets]
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_master [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}
puts "ECO [hold_frozen] frozen cells held in repair and legalization"
set_repair_effort high
global_route -start_incremental
# The new cones' adders may be written anew, the frozen cells being dont_touch: on
# the slice of release 1.1, sizing and buffering alone left them 25 ps short.
repair_setup_rebuilding_logic -setup -setup_margin $setup_margin {*}$held_moves
repair_timing -hold -hold_margin $hold_margin {*}$held_moves
foreach inst $held_cells { $inst setDoNotTouch 0 }
legalize_new
set after [changed_nets]
puts "ECO [unroute $after] nets unrouted after repair, [expr {[llength $after] - [llength $before]}] more than the edits"
global_route -end_incremental -congestion_report_file $out_dir/eco_global_route_congestion_repair.rpt
estimate_parasitics -global_routing
stage_report eco_repair
save_stage eco_edit

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/eco_detail_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

# SCAN CHAINS
# Traced from each scan_in to its scan_out, for the shift test of the new netlist.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  while {1} {
    set link [scan_next $net]
    if {$link eq "NULL"} { error "ECO: chain $chain ends after $count flops" }
    if {[string match "*dbBTerm*" $link]} break
    incr count
    set net [[[$link getInst] findITerm QN] getNet]
  }
  if {[$link getName] ne "scan_out\[$chain\]"} { error "ECO: chain $chain ends on [$link getName]" }
  lappend lengths $count
}
puts "SCAN $scan_chains chains of $lengths flops"

save_stage eco_route

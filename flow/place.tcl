source flow/load.tcl

# REPAIR AND LEGAL PLACEMENT
# The stitched chains are new nets, so the placement is refined before repair.
global_placement -timing_driven -keep_resize_below_overflow 0 -incremental -density $place_density
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# TIES
# Synthesis ties the register files' write masks high, and the repair gives each
# of the 384 mask pins a tie cell of its own. A tie drives no edge, so one serves
# each run of tie_group pins of a register file, taken in their order along its
# pin edge.
proc merge_ties {group_size} {
  global block
  set runs [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master]} continue
    set out [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    set net [$out getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {![[[$load getInst] getMaster] isBlock]} continue
    lassign [$load getAvgXY] ok x y
    dict lappend runs "$master [[$load getInst] getName]" [list $inst $net $load $y]
  }
  set removed 0
  set kept {}
  dict for {key ties} $runs {
    set ties [lsort -integer -index 3 $ties]
    for {set first 0} {$first < [llength $ties]} {incr first $group_size} {
      set group [lrange $ties $first [expr {$first + $group_size - 1}]]
      set keep [lindex $group [expr {[llength $group] / 2}]]
      set keep_net [lindex $keep 1]
      lappend kept $keep
      foreach tie $group {
        if {$tie eq $keep} continue
        lassign $tie inst net load
        $load disconnect
        $load connect $keep_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  # Kept whole: the repairs would else give each pin its tie cell again.
  foreach keep $kept {
    [lindex $keep 1] setDoNotTouch 1
    [lindex $keep 0] setDoNotTouch 1
  }
  puts "TIES [dict size $runs] runs of block pins, groups of $group_size, $removed tie cells merged"
}
merge_ties $tie_group
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
stage_report 7_place
save_stage 7_place

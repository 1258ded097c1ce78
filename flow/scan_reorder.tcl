# SCAN CHAINS ORDERED BY CLOCK LEAF
# The chains are stitched by location before the clock tree exists, so a link
# often joins flops on two leaves whose latencies differ, and hold repair then
# pads it. Once the tree is built, each chain keeps its flops, its ports and its
# length, and its flops are ordered again: the flops on one leaf net (the net at
# their CLK pins) follow each other, in the order of the stitch, and the leaves
# follow in the order of their flops' mean place in the stitch. Only the links
# between leaves are then left with the tree's skew.
# QN still feeds the next SI, so the data inverts at every flop as before.

# Inputs of a cell that carry signals.
proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set iterm
  }
}

proc signal_output {inst} {
  lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0
}

# Is this a plain buffer, or an inverter (which repair puts in pairs)?
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}
}
proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

# From a net, through buffers and pairs of inverters, the first load that
# satisfies the test (an iterm or a bterm) with the net's own polarity, and the
# iterm or bterm on NET through which it is reached.
proc find_link_load {net test} {
  set queue [list [list $net "" 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] current via inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    if {!$inverted} {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        if {[{*}$test bterm $bterm]} { return [list $bterm [expr {$via eq "" ? $bterm : $via}]] }
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {!$inverted && [{*}$test iterm $iterm]} { return [list $iterm [expr {$via eq "" ? $iterm : $via}]] }
      if {[is_buffer $inst]} {
        set out [signal_output $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$via eq "" ? $iterm : $via}] [expr {$inverted ^ [is_inverter $inst]}]]
        }
      }
    }
  }
  return {}
}

# The term that the last flop's QN must reach scan_out[BIT] through: the port, or
# the input of the buffers before it as long as each feeds nothing else. A buffer
# that repair shared between the scan path and functional loads stays on its
# net, so that moving the tail changes no functional load.
proc chain_tail {bit} {
  global block
  set term [$block findBTerm "scan_out\[$bit\]"]
  set net [$term getNet]
  while {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
    }
    if {$loads != 1 || [llength $drivers] != 1} break
    set inst [[lindex $drivers 0] getInst]
    if {![is_buffer $inst] || [is_inverter $inst]} break
    set term [lindex [signal_inputs $inst] 0]
    set net [$term getNet]
  }
  return $term
}

proc is_scan_input {kind term} {
  expr {$kind eq "iterm" && [[$term getMTerm] getName] eq "SI" && [[[$term getInst] getMaster] getName] in $::scan_masters}
}
proc is_port {name kind term} {
  expr {$kind eq "bterm" && [$term getName] eq $name}
}

# The flops of chain BIT in order, the net on the first SI and the term through which
# the last flop's QN reaches scan_out[BIT] (chain_tail).
proc trace_chain {bit} {
  global block
  set head [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set out_name "scan_out\[$bit\]"
  set flops {}
  set net $head
  # The first SI may sit behind the port's buffer.
  set first [find_link_load $net is_scan_input]
  if {![llength $first]} { error "scan_in\[$bit\] reaches no scan input" }
  set head [[lindex $first 0] getNet]
  set si [lindex $first 0]
  while 1 {
    set flop [$si getInst]
    lappend flops $flop
    set qn [[$flop findITerm QN] getNet]
    set tail [find_link_load $qn [list is_port $out_name]]
    set next [find_link_load $qn is_scan_input]
    if {[llength $tail] && ![llength $next]} {
      return [list $flops $head [chain_tail $bit]]
    }
    if {![llength $next]} { error "chain $bit ends at [$flop getName] before scan_out" }
    set si [lindex $next 0]
    if {[llength $flops] > 100000} { error "chain $bit does not end" }
  }
}

# Removes buffers left without loads, and the nets that they drove.
proc remove_unloaded_buffers {candidates} {
  set removed 0
  while {[llength $candidates]} {
    set next {}
    foreach inst $candidates {
      if {[catch {$inst getName}]} continue
      set out [signal_output $inst]
      set net [$out getNet]
      if {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} continue
        if {[llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]} continue
      }
      foreach in [signal_inputs $inst] {
        set in_net [$in getNet]
        if {$in_net eq "NULL"} continue
        foreach iterm [$in_net getITerms] {
          if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} { lappend next [$iterm getInst] }
        }
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
    }
    set candidates $next
  }
  return $removed
}

# Sum and longest of the distances between flops that follow each other, in um
# between their origins.
proc link_length {flops} {
  global dbu
  set sum 0
  set longest 0
  set previous ""
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$previous ne ""} {
      set distance [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      set sum [expr {$sum + $distance}]
      set longest [expr {max($longest, $distance)}]
    }
    set previous [list $x $y]
  }
  list [expr {$sum / double($dbu)}] [expr {$longest / double($dbu)}]
}

proc reorder_chains_by_leaf {bits} {
  global block
  set cross_before 0
  set cross_after 0
  set length_before 0.0
  set length_after 0.0
  set longest_before 0
  set longest_after 0
  set freed {}
  set lengths {}
  foreach bit $bits {
    lassign [trace_chain $bit] flops head tail
    # Leaf of each flop, and its place in the stitch.
    set groups [dict create]
    set index 0
    set previous_leaf ""
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr cross_before }
      set previous_leaf $leaf
      dict lappend groups $leaf [list $flop $index]
      incr index
    }
    set order {}
    foreach leaf [dict keys $groups] {
      set members [dict get $groups $leaf]
      set mean [expr {double([tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]]) / [llength $members]}]
      lappend order [list $leaf $mean]
    }
    set new_flops {}
    foreach entry [lsort -real -index 1 $order] {
      foreach member [dict get $groups [lindex $entry 0]] { lappend new_flops [lindex $member 0] }
    }
    incr cross_after [expr {[dict size $groups] - 1}]
    lassign [link_length $flops] sum longest
    set length_before [expr {$length_before + $sum}]
    set longest_before [expr {max($longest_before, $longest)}]
    lassign [link_length $new_flops] sum longest
    set length_after [expr {$length_after + $sum}]
    set longest_after [expr {max($longest_after, $longest)}]

    # Every SI leaves its net; buffers that fed only SIs go.
    foreach flop $flops {
      set si [$flop findITerm SI]
      set net [$si getNet]
      $si disconnect
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} { lappend freed [$iterm getInst] }
      }
    }
    # The tail's load moves to the new last flop.
    set last_qn [[[lindex $new_flops end] findITerm QN] getNet]
    set tail_net [$tail getNet]
    if {$tail_net ne $last_qn} {
      $tail disconnect
      $tail connect $last_qn
      foreach iterm [$tail_net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} { lappend freed [$iterm getInst] }
      }
    }
    set previous $head
    foreach flop $new_flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    lappend lengths "$bit:[llength $new_flops]"
  }
  set removed [remove_unloaded_buffers $freed]
  puts "SCAN REORDER chains of $lengths flops; links between leaves $cross_before before, $cross_after after; $removed buffers without loads removed"
  puts [format "SCAN REORDER links %.0f um in all before, %.0f um after; longest %.1f um before, %.1f um after" \
    $length_before $length_after $longest_before $longest_after]
}

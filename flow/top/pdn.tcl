source flow/load.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP EDGES
proc edge_of {name side} {
  set box [[$::block findInst $name] getBBox]
  expr {($side eq "east" ? [$box xMax] : [$box xMin]) / double($::dbu)}
}
set strip_x0 [edge_of [lindex $slice_instances 1] east]
set strip_x1 [edge_of [lindex $slice_instances 2] west]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# The rows keep the macros' halo from the slices, and M5 starts over them.
set m5_first [expr {$strip_x0 + $macro_halo + $m5_offset - $core_x0}]
set m5_count [expr {int(floor(($strip_x1 - $strip_x0 - 2 * $macro_halo - $m5_offset - 2 * $m5_width - $m5_spacing) / $m5_pitch)) + 1}]

# CORE GRID
# Rails, M5 and M6 serve the strip's rows, with M5 in two sets half a pitch
# apart, as in the slice, so that no rail runs more than 1.35 um to a strap.
# M7 runs over the whole die, so that it also lands on the slices' M6 pins,
# and M8 and M9 carry the current from the bumps. The M9 straps are the top's
# supply pins, on which the parent's bumps land.
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_first -number_of_straps $m5_count
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {$m5_first + $m5_pitch / 2}] -number_of_straps [expr {$m5_count - 1}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRIDS
# Over each slice a denser M7 of its own lands on the slice's M6 pins, in place
# of the core's M7. With the core's straps alone, the slices' current crowded
# into a few vias at each strap, and the drop at the bumps read 6.1%. The state memories and the y
# buffer stand upright, with their supplies on M4 stripes across their width,
# which the M5 straps cross.
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width $m7_width -spacing $slice_m7_spacing -pitch $slice_m7_pitch -offset $slice_m7_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid slices -layers {M7 M8}
define_pdn_grid -name state -macro -cells $state_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid state -layers {M4 M5}
define_pdn_grid -name ybuf -macro -cells $ybuf_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid ybuf -layers {M4 M5}

pdngen

# M6 ONLY IN THE STRIP
# pdngen draws M6 across the whole core. Outside the strip it would take the
# slices' band and the channels, so each strap is cut back to the strip, less a
# margin at each edge where the band's wires come down to the stations, and the
# vias that stood on the removed pieces go with them.
set m6 [$tech findLayer M6]
set keep_x0 [expr {round(($strip_x0 + $m6_inset) * $dbu)}]
set keep_x1 [expr {round(($strip_x1 - $m6_inset) * $dbu)}]
set removed {}
set trimmed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      if {[$box xMin] >= $keep_x0 && [$box xMax] <= $keep_x1} continue
      if {[$box xMin] < $keep_x0} { lappend removed [list [$box xMin] [$box yMin] [expr {min($keep_x0, [$box xMax])}] [$box yMax]] }
      if {[$box xMax] > $keep_x1} { lappend removed [list [expr {max($keep_x1, [$box xMin])}] [$box yMin] [$box xMax] [$box yMax]] }
      if {[$box xMax] > $keep_x0 && [$box xMin] < $keep_x1} {
        odb::dbSBox_create $swire $m6 [expr {max($keep_x0, [$box xMin])}] [$box yMin] \
          [expr {min($keep_x1, [$box xMax])}] [$box yMax] [$box getWireShapeType]
      }
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
}
set dropped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[$via getBottomLayer] ne $m6 && [$via getTopLayer] ne $m6} continue
      foreach piece $removed {
        lassign $piece x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          odb::dbSBox_destroy $box
          incr dropped
          break
        }
      }
    }
  }
}
puts [format "GRID M6 cut back to %.3f .. %.3f um: %d straps, %d vias removed" \
  [expr {$keep_x0 / double($dbu)}] [expr {$keep_x1 / double($dbu)}] $trimmed $dropped]

# M7 OF THE SLICES OVER THE BAND
# Over the band the slices' M7 would lie across the band's wires, and when it ran
# over the whole band it added so much coupling that 46 pins on the outer slices'
# band wires went over the slew limit. Each such strap therefore keeps its two ends,
# outside the band, and inside the band only short pieces: each reaches from a
# slice's M6 pin in the band to the nearest M8 strap of the same net, which feeds
# it. Pieces stand on every band_m7_step-th pair, and on every pair over the
# slice's register files, whose current would otherwise run several um along the
# pin. Vias elsewhere on the removed middle go with it.
set slice_boxes [lmap name $slice_instances { [$block findInst $name] getBBox }]
set slice_box [lindex $slice_boxes 0]
set band_y0 [expr {round([$slice_box yMin] + $band_low_share * [$slice_box getDY] - $band_margin * $dbu)}]
set band_y1 [expr {round([$slice_box yMin] + $band_high_share * [$slice_box getDY] + $band_margin * $dbu)}]
proc over_slices {box} {
  foreach slice $::slice_boxes {
    if {[$box xMin] >= [$slice xMin] && [$box xMax] <= [$slice xMax]} { return 1 }
  }
  return 0
}
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]

# The slices' M6 pins in the band, and the M8 straps, by net, as y ranges.
proc band_pins {net_name} {
  global block m6 band_y0 band_y1 slice_instances
  set ranges {}
  # Every slice stands R0 or MY in one row, so a pin's height is the same in each.
  set inst [$block findInst [lindex $slice_instances 0]]
  if {[$inst getOrient] ni {R0 MY}} { error "GRID [$inst getName] stands [$inst getOrient]" }
  set base [[$inst getBBox] yMin]
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $m6} continue
      set y0 [expr {$base + [$shape yMin]}]
      set y1 [expr {$base + [$shape yMax]}]
      if {$y0 >= $band_y0 && $y1 <= $band_y1} { lappend ranges [list $y0 $y1] }
    }
  }
  return [lsort -unique $ranges]
}
proc straps_of {net_name layer} {
  global block
  set ranges {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend ranges [list [$box yMin] [$box yMax]] }
    }
  }
  return [lsort -unique $ranges]
}
set windows {}
foreach net_name {VDD VSS} {
  set m8_straps [straps_of $net_name $m8]
  set pins [band_pins $net_name]
  set reach {}
  foreach pin $pins {
    lassign $pin p0 p1
    set best {}
    foreach strap $m8_straps {
      lassign $strap s0 s1
      set gap [expr {max($s0 - $p1, $p0 - $s1, 0)}]
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap [expr {min($p0, $s0)}] [expr {max($p1, $s1)}]] }
    }
    if {$best eq ""} { error "GRID no M8 strap of $net_name for the band pin at $p0" }
    lappend reach [lrange $best 1 2]
  }
  dict set windows $net_name $reach
  puts [format "GRID %s: %d slice pins in the band, M7 pieces %s um" $net_name [llength $pins] \
    [join [lmap piece $reach { format "%.3f-%.3f" [expr {[lindex $piece 0] / double($dbu)}] [expr {[lindex $piece 1] / double($dbu)}] }] ", "]]
}

# Every band_m7_step-th strap of each net over each slice, counted from the west,
# and every strap within band_m7_dense of the slice's macro side: the west for R0,
# the east for the mirrored slices.
set chosen {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach name $slice_instances slice $slice_boxes {
    if {[[$block findInst $name] getOrient] eq "R0"} {
      set dense_x0 [$slice xMin]
      set dense_x1 [expr {[$slice xMin] + round($band_m7_dense * $dbu)}]
    } else {
      set dense_x0 [expr {[$slice xMax] - round($band_m7_dense * $dbu)}]
      set dense_x1 [$slice xMax]
    }
    set xs {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} continue
        if {[$box xMin] >= [$slice xMin] && [$box xMax] <= [$slice xMax]} { lappend xs [$box xMin] }
      }
    }
    set index 0
    foreach x [lsort -integer -unique $xs] {
      if {$index % $band_m7_step == 0 || ($x >= $dense_x0 && $x < $dense_x1)} { dict set chosen [$net getName],$x 1 }
      incr index
    }
  }
}

set cut 0
set kept {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7 || ![over_slices $box]} continue
      if {[$box yMax] <= $band_y0 || [$box yMin] >= $band_y1} continue
      set type [$box getWireShapeType]
      if {[$box yMin] < $band_y0} {
        odb::dbSBox_create $swire $m7 [$box xMin] [$box yMin] [$box xMax] $band_y0 $type
      }
      if {[$box yMax] > $band_y1} {
        odb::dbSBox_create $swire $m7 [$box xMin] $band_y1 [$box xMax] [$box yMax] $type
      }
      if {[dict exists $chosen $name,[$box xMin]]} {
        foreach piece [dict get $windows $name] {
          lassign $piece y0 y1
          odb::dbSBox_create $swire $m7 [$box xMin] $y0 [$box xMax] $y1 $type
          lappend kept [list $name [$box xMin] $y0 [$box xMax] $y1]
        }
      }
      odb::dbSBox_destroy $box
      incr cut
    }
  }
}
set dropped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || ![over_slices $box]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[$via getBottomLayer] ne $m7 && [$via getTopLayer] ne $m7} continue
      if {[$box yMax] <= $band_y0 || [$box yMin] >= $band_y1} continue
      set inside 0
      foreach piece $kept {
        lassign $piece net_name x0 y0 x1 y1
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$net_name eq $name && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
          break
        }
      }
      if {$inside} continue
      odb::dbSBox_destroy $box
      incr dropped
    }
  }
}
puts [format "GRID M7 of the slices cut at the band, %.3f to %.3f um: %d straps, %d pieces kept, %d vias removed" \
  [expr {$band_y0 / double($dbu)}] [expr {$band_y1 / double($dbu)}] $cut [llength $kept] $dropped]

# M6 OVER THE SLICES
# The slices' abstract shows their own M6 outside the band with gaps between the
# shapes. The top's wires cross the slices in the band alone, so M6 over each slice
# outside the band is closed to the router.
set closed 0
foreach slice $slice_boxes {
  odb::dbObstruction_create $block $m6 [$slice xMin] [$slice yMin] [$slice xMax] $band_y0
  odb::dbObstruction_create $block $m6 [$slice xMin] $band_y1 [$slice xMax] [$slice yMax]
  incr closed 2
}
puts [format "GRID M6 over the slices closed outside the band: %d obstructions" $closed]

save_stage 3_pdn

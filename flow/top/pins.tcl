source flow/load.tcl

# PIN ORDER
# The top's ports lie on the north and south edges of the centre strip, group
# after group from west to east, each bus in bit order.
proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return 0
}
proc ports_in_order {groups} {
  set ordered {}
  foreach group $groups {
    set names {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[regsub {\[\d+\]$} $name {}] eq $group} { lappend names $name }
    }
    if {![llength $names]} { error "no port of the group $group" }
    lappend ordered {*}[lsort -command {apply {{a b} { expr {[bit_of $a] - [bit_of $b]} }}} $names]
  }
  return $ordered
}
set north [ports_in_order $north_pins]
set south [ports_in_order $south_pins]
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_count }
}
if {[llength $north] + [llength $south] != $signal_count} {
  error "the pin order names [expr {[llength $north] + [llength $south]}] ports of $signal_count"
}

# STRIP EDGES
# The strip starts at the east edge of u_slice1 and ends at the west edge of u_slice2.
proc edge_of {name side} {
  set box [[$::block findInst $name] getBBox]
  expr {($side eq "east" ? [$box xMax] : [$box xMin]) / double($::dbu)}
}
set strip_x0 [edge_of [lindex $slice_instances 1] east]
set strip_x1 [edge_of [lindex $slice_instances 2] west]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# TRACKS
# Pins sit on the layer's tracks, spread evenly over the strip less a margin at each end.
set layer [$tech findLayer $pin_layer]
set grid [$block findTrackGrid $layer]
set track_origin [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
set track_pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
set first_track [expr {int(ceil(($strip_x0 + $pin_edge_margin - $track_origin) / $track_pitch))}]
set last_track [expr {int(floor(($strip_x1 - $pin_edge_margin - $track_origin) / $track_pitch))}]
set pin_width [expr {[$layer getWidth] / double($dbu)}]

foreach {edge ordered y} [list north $north [expr {$die_height - $pin_depth / 2}] south $south [expr {$pin_depth / 2}]] {
  set count [llength $ordered]
  set step [expr {($last_track - $first_track) / double($count - 1)}]
  if {$step < 2.0} { error "$count pins on the $edge edge need [expr {2 * ($count - 1)}] tracks, the strip has [expr {$last_track - $first_track}]" }
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$track_origin + ($first_track + int(round($i * $step))) * $track_pitch}]
    place_pin -pin_name [lindex $ordered $i] -layer $pin_layer -location [list $x $y] -pin_size [list $pin_width $pin_depth]
  }
  puts [format "PINS %d on the %s edge, %s, from %.3f to %.3f um, %.2f tracks apart" $count $edge $pin_layer \
    [expr {$track_origin + $first_track * $track_pitch}] [expr {$track_origin + $last_track * $track_pitch}] $step]
}

save_stage 2_pins

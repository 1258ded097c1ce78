# BAND ROUTES
# The outer slices' buses cross the two inner slices on M6 in the band, with no
# repeaters, and fill about four fifths of its tracks. M6 therefore takes the
# band's adjustment and the other layers the flow's.
proc band_box {name} {
  global block dbu band_low_share band_high_share band_margin
  set box [[$block findInst $name] getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  list [expr {[$box xMin] / double($dbu)}] [expr {([$box yMin] + $band_low_share * $height) / double($dbu) - $band_margin}] \
    [expr {[$box xMax] / double($dbu)}] [expr {([$box yMin] + $band_high_share * $height) / double($dbu) + $band_margin}]
}

# Tracks of the band over a slice that no supply pin of the slice closes: a track is
# closed where a wire of the layer's width on it would come nearer to a pin than
# the spacing that a strap of the pin's width needs.
proc band_free_tracks {name} {
  global block tech dbu band_layer
  lassign [band_box $name] x0 y0 x1 y1
  set layer [$tech findLayer $band_layer]
  set inst [$block findInst $name]
  set pins {}
  foreach net_name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $layer} continue
        set low [expr {[[$inst getBBox] yMin] + [$shape yMin]}]
        set high [expr {[[$inst getBBox] yMin] + [$shape yMax]}]
        if {$high <= round($y0 * $dbu) || $low >= round($y1 * $dbu)} continue
        set clear [expr {[$layer getSpacing [expr {$high - $low}]] + [$layer getWidth] / 2}]
        lappend pins [list [expr {$low - $clear}] [expr {$high + $clear}]]
      }
    }
  }
  set free 0
  set all 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y <= round($y0 * $dbu) || $y >= round($y1 * $dbu)} continue
    incr all
    set open 1
    foreach pin $pins {
      if {$y > [lindex $pin 0] && $y < [lindex $pin 1]} { set open 0; break }
    }
    incr free $open
  }
  list $all $free [llength $pins]
}

proc set_layer_adjustments {} {
  global block dbu signal_layers layer_adjustment band_layer band_adjustment slice_instances region_inset
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  set_global_routing_layer_adjustment $band_layer $band_adjustment

  # The strip's own M6 keeps the flow's adjustment. The region stops a gcell
  # short of the slices, because a gcell that it only grazes loses nearly all
  # of its capacity, which closed the band where it meets the strip.
  set west [[$block findInst [lindex $slice_instances 1]] getBBox]
  set east [[$block findInst [lindex $slice_instances 2]] getBBox]
  set die [$block getDieArea]
  set_global_routing_region_adjustment [list [expr {[$west xMax] / double($dbu) + $region_inset}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$east xMin] / double($dbu) - $region_inset}] [expr {[$die yMax] / double($dbu)}]] -layer $band_layer -adjustment $layer_adjustment
}

proc report_band {guide_file} {
  global slice_instances band_layer tech dbu
  set layer [$tech findLayer $band_layer]
  set pitch [expr {[$layer getPitch] / double($dbu)}]
  foreach name [lrange $slice_instances 1 2] {
    lassign [band_box $name] x0 y0 x1 y1
    set cut [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set low [expr {round($y0 * $dbu)}]
    set high [expr {round($y1 * $dbu)}]
    set crossing {}
    set outside {}
    set net ""
    set in [open $guide_file]
    while {[gets $in line] >= 0} {
      if {[llength $line] == 1 && $line ni {( )}} { set net $line; continue }
      if {[llength $line] != 5 || [lindex $line 4] ne $band_layer} continue
      lassign $line gx0 gy0 gx1 gy1
      if {$gx0 > $cut || $gx1 < $cut} continue
      if {$gy1 > $low && $gy0 < $high} { dict set crossing $net 1 } else { dict set outside $net 1 }
    }
    close $in
    lassign [band_free_tracks $name] tracks free pins
    puts [format "M6 BAND over %s: %d nets on %d free tracks of %d (%d supply pins), %.1f%%; %d nets cross outside the band" \
      $name [dict size $crossing] $free $tracks $pins [expr {100.0 * [dict size $crossing] / $free}] [dict size $outside]]
  }
}

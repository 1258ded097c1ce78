source flow/load.tcl

# PIN ORDER
# Every signal pin is on the east edge, inside the M6 band, one group after the
# other from north to south, and each bus in bit order.
proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return 0
}
set ordered {}
foreach group $pin_order {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regsub {\[\d+\]$} $name {}] eq $group} { lappend names $name }
  }
  if {![llength $names]} { error "no port of the group $group" }
  lappend ordered {*}[lsort -command {apply {{a b} { expr {[bit_of $a] - [bit_of $b]} }}} $names]
}
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_count }
}
if {[llength $ordered] != $signal_count} {
  error "the pin order names [llength $ordered] ports of $signal_count"
}

# TRACKS
# Pins sit on the layer's tracks, spread evenly over the band less a margin at each end.
set layer [$tech findLayer $pin_layer]
set grid [$block findTrackGrid $layer]
set track_origin [expr {[lindex [$grid getGridPatternY 0] 0] / double($dbu)}]
set track_pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set top_track [expr {int(floor(($band_high_share * $die_height - $pin_band_margin - $track_origin) / $track_pitch))}]
set bottom_track [expr {int(ceil(($band_low_share * $die_height + $pin_band_margin - $track_origin) / $track_pitch))}]
set count [llength $ordered]
set step [expr {($top_track - $bottom_track) / double($count - 1)}]
if {$step < 1.0} { error "$count pins need [expr {$count - 1}] tracks, the band has [expr {$top_track - $bottom_track}]" }

set pin_width [expr {[$layer getWidth] / double($dbu)}]
set x [expr {$die_width - $pin_depth / 2}]
for {set i 0} {$i < $count} {incr i} {
  set track [expr {$top_track - int(round($i * $step))}]
  set y [expr {$track_origin + $track * $track_pitch}]
  place_pin -pin_name [lindex $ordered $i] -layer $pin_layer -location [list $x $y] -pin_size [list $pin_depth $pin_width]
}
puts [format "PINS %d on %s from %.3f to %.3f um, %.2f tracks apart" $count $pin_layer \
  [expr {$track_origin + $bottom_track * $track_pitch}] [expr {$track_origin + $top_track * $track_pitch}] $step]

save_stage 2_pins

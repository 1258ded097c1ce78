source flow/load.tcl

# OUTLINE
# The core is as wide as the cells, the taps and the macros need at the target
# utilization, over the full height of the row. Flops count at the size of the scan
# flops that replace them after the floorplan.
set db [ord::get_db]
proc um2 {master} { expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)} }

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [um2 $master]}]
  set scan_index [lsearch -exact $scan_pairs [$master getName]]
  if {$scan_index >= 0 && $scan_index % 2 == 0} {
    set scan_master [$db findMaster [lindex $scan_pairs [expr {$scan_index + 1}]]]
    set scan_growth [expr {$scan_growth + [um2 $scan_master] - [um2 $master]}]
  }
}

set die_height [expr {$die_rows * $row_height}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set core_rows [expr {round($core_height / $row_height)}]
set tap_area [um2 [$db findMaster $tap_master]]
set core_width [expr {($cell_area + $scan_growth + $macro_area) / ($utilization * $core_height)}]
foreach pass {1 2 3} {
  set taps [expr {$core_rows * (2 + ceil($core_width / $tap_distance))}]
  set core_width [expr {($cell_area + $scan_growth + $taps * $tap_area + $macro_area) / ($utilization * $core_height)}]
}
set die_width [expr {ceil(($core_width + 2 * $core_margin_x) / $outline_step) * $outline_step}]
if {[info exists ::env(DIE_WIDTH)]} {
  set die_width $::env(DIE_WIDTH)
}
puts [format "OUTLINE cells %.1f scan %.1f taps %.1f macros %.1f um2; core %.2f um at %.2f, die %.3f x %.3f um" \
  $cell_area $scan_growth [expr {$taps * $tap_area}] $macro_area $core_width $utilization $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Two columns on the west side. The forward copy fills the north corner and the
# Hermitian copy the south corner; the third macro of each copy stands in the second
# column, so that every pin edge faces east with open space in front of it.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}
set forward [macros_matching $forward_pattern]
set hermitian [macros_matching $hermitian_pattern]
set master [$db findMaster $macro_master]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
if {[llength $forward] != 3 || [llength $hermitian] != 3} {
  error "expected three macros in each copy, found forward {$forward} and Hermitian {$hermitian}"
}

# The pins lie on every third M4 track, so each macro stands where they meet the
# tracks, at the core's edge or within a track of it.
set pin_shape [lindex [[lindex [[$master findMTerm "rdata_out\[0\]"] getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2.0 / $dbu}]
set grid [$block findTrackGrid [$tech findLayer M4]]
set track_origin [expr {[lindex [$grid getGridPatternY 0] 0] / double($dbu)}]
set track_pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
proc on_track {y direction} {
  global pin_offset track_origin track_pitch
  set steps [expr {($y + $pin_offset - $track_origin) / $track_pitch}]
  set steps [expr {$direction > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {$track_origin + $steps * $track_pitch - $pin_offset}
}

set column_a $core_x0
# The second column stands a whole number of M5 tracks from the first, so that the
# pins of both meet the M5 tracks alike; a via that landed off the middle of the pins
# broke the M4 spacing to the macro's own supply pins at every pin.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m5_pitch [expr {[lindex [$m5_grid getGridPatternX 0] 2] / double($dbu)}]
set column_b [expr {$column_a + ceil(($macro_width + $macro_channel) / $m5_pitch) * $m5_pitch}]
set north [on_track [expr {$core_y1 - $macro_height}] -1]
set south [on_track $core_y0 1]
set places [list \
  [lindex $forward 0] $column_a $north \
  [lindex $forward 1] $column_a [expr {$north - $macro_height}] \
  [lindex $forward 2] $column_b $north \
  [lindex $hermitian 0] $column_a $south \
  [lindex $hermitian 1] $column_a [expr {$south + $macro_height}] \
  [lindex $hermitian 2] $column_b $south]
foreach {name x y} $places {
  place_macro -macro_name $name -location [list $x $y] -orientation $macro_orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "MACRO %s %s at %.3f %.3f" $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# M6 BAND
# No slice wire may use M6 over the middle third, widened at each edge by the
# tracks that the band's supply straps close; the top routes its buses there.
set band_low [expr {$band_low_share * $die_height - $band_margin}]
set band_high [expr {$band_high_share * $die_height + $band_margin}]
odb::dbObstruction_create $block [$tech findLayer $band_layer] \
  0 [expr {round($band_low * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($band_high * $dbu)}]
puts [format "BAND %s from %.3f to %.3f um" $band_layer $band_low $band_high]

save_stage 1_floorplan

source flow/load.tcl

# OUTLINE
# The core is one slice tall. Its width is the four slices, the two channels and
# the centre strip, which holds the top's cells, taps and macros at the strip's
# utilization. Flops count at the size of the scan flops that replace them.
set db [ord::get_db]
proc um {value} { expr {$value / double($::dbu)} }
proc um2 {master} { expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)} }

set slice [$db findMaster $slice_master]
set slice_width [um [$slice getWidth]]
set slice_height [um [$slice getHeight]]

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $slice_master} continue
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

set core_height $slice_height
set core_rows [expr {round($core_height / $row_height)}]
set tap_area [um2 [$db findMaster $tap_master]]
set strip_width [expr {($cell_area + $scan_growth + $macro_area) / ($strip_utilization * $core_height)}]
foreach pass {1 2 3} {
  set taps [expr {$core_rows * (2 + ceil($strip_width / $tap_distance))}]
  set strip_width [expr {($cell_area + $scan_growth + $taps * $tap_area + $macro_area) / ($strip_utilization * $core_height)}]
}
set strip_width [expr {ceil($strip_width / $outline_step) * $outline_step}]

# FROZEN OUTLINE
# The synthesized netlist follows the slices' timing views, so its area, and the
# formula's width, move a little with every new slice layout. The outline frozen
# at RTL freeze is kept; the formula's figure is printed beside it.
if {[info exists strip_frozen]} {
  puts [format "OUTLINE strip %.3f um by the formula, %.3f um frozen" $strip_width $strip_frozen]
  set strip_width $strip_frozen
}
if {[info exists ::env(STRIP_WIDTH)]} {
  set strip_width $::env(STRIP_WIDTH)
}
set die_width [expr {2 * $core_margin_x + 4 * $slice_width + 2 * $channel_width + $strip_width}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "OUTLINE cells %.1f scan %.1f taps %.1f macros %.1f um2; strip %.3f um at %.2f; slice %.3f x %.3f um; die %.3f x %.3f um, %.2f to 1" \
  $cell_area $scan_growth [expr {$taps * $tap_area}] $macro_area $strip_width $strip_utilization \
  $slice_width $slice_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
# West to east: u_slice0, channel, u_slice1, strip, u_slice2, channel, u_slice3.
# The eastern pair is mirrored so that every slice's pin edge faces the strip.
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_y1 [expr {$core_y0 + $core_height}]
set strip_x0 [expr {$core_x0 + 2 * $slice_width + $channel_width}]
set strip_x1 [expr {$strip_x0 + $strip_width}]
set slice_x [list $core_x0 [expr {$core_x0 + $slice_width + $channel_width}] \
  $strip_x1 [expr {$strip_x1 + $slice_width + $channel_width}]]
foreach name $slice_instances x $slice_x orient $slice_orients {
  place_macro -macro_name $name -location [list $x $core_y0] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "SLICE %s %s at %.3f %.3f" $name $orient $x $core_y0]
}

# ROWS
# Cells go only into the strip: the channels stay plain and the slices are full.
set site [[lindex [$block getRows] 0] getSite]
set site_count [expr {round($strip_width / $site_width)}]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set name [$row getName]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {round($strip_x0 * $dbu)}] [lindex $origin 1] \
    $orient HORIZONTAL $site_count [$site getWidth]
}

# STRIP MACROS
# Every strip macro stands upright, with its M4 pin stubs on a long edge, and is
# moved by less than a track so that the stubs lie on the M4 tracks that reach
# them. A macro that would then pass the core's north edge moves a track down.
proc macros_of {master_name patterns} {
  set found {}
  foreach pattern $patterns {
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc place_on_tracks {inst x y orient} {
  global block dbu
  if {$orient ni {R0 MY MX R180}} { error "[$inst getName]: a turned macro puts its M4 pin stubs across the M4 tracks" }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set box [$iterm getBBox]; break }
  }
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set shift [expr {($origin - $centre) % $step}]
  if {$shift > $step / 2} { set shift [expr {$shift - $step}] }
  set top [expr {round($y * $dbu) + [[$inst getMaster] getHeight] + $shift}]
  if {$top > [[$block getCoreArea] yMax]} { set shift [expr {$shift - $step}] }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu) + $shift}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "MACRO %s %s at %.3f %.3f, pins moved %.3f um onto M4 tracks" \
    [$inst getName] $orient [um [$box xMin]] [um [$box yMin]] [um $shift]]
}

# Row ends snap to sites, and each cut row keeps room for its end cap.
set cap_width [um [[$db findMaster $tap_master] getWidth]]
proc on_sites {x direction} {
  global strip_x0 site_width
  set sites [expr {($x - $strip_x0) / $site_width}]
  set sites [expr {$direction > 0 ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  expr {$strip_x0 + $sites * $site_width}
}

# State memories: two columns, pin edges inward. In each column one memory stands
# on the core's south edge and the other column_gap above it, so that the band's
# buses cross the strip between them. Each column stands ybuf_room inside the
# strip's edge, which leaves the station and a y-buffer macro behind it.
set state [$db findMaster $state_master]
set state_width [um [$state getWidth]]
set state_height [um [$state getHeight]]
set ybuf [$db findMaster $ybuf_master]
set ybuf_width [um [$ybuf getWidth]]
set ybuf_height [um [$ybuf getHeight]]
set north_y [expr {$core_y0 + $state_height + $column_gap}]
set west_x [expr {$strip_x0 + $station_room + $ybuf_width + $ybuf_gap}]
set east_x [expr {$strip_x1 - $station_room - $ybuf_width - $ybuf_gap - $state_width}]
foreach column [list [list $state_west $west_x MY] [list $state_east $east_x R0]] {
  lassign $column patterns x orient
  set insts [macros_of $state_master $patterns]
  if {[llength $insts] != 2} { error "expected two state memories for {$patterns}, found [llength $insts]" }
  place_on_tracks [lindex $insts 0] $x $north_y $orient
  place_on_tracks [lindex $insts 1] $x $core_y0 $orient
}

# y buffer: upright on the north edge, each macro back to back with a column's
# north memory and its pin edge facing the station at the strip's edge. Upright,
# its M4 pin stubs meet M4 tracks end on; turned, they would lie across them.
set insts [macros_of $ybuf_master $ybuf_order]
if {[llength $insts] != 2} { error "expected two y-buffer macros, found [llength $insts]" }
set ybuf_y [expr {$core_y1 - $ybuf_height}]
set ybuf_x [list [expr {$west_x - $ybuf_gap - $ybuf_width}] [expr {$east_x + $state_width + $ybuf_gap}]]
foreach inst $insts x $ybuf_x orient $ybuf_orients {
  place_on_tracks $inst $x $ybuf_y $orient
}

# COLUMN CHANNELS
# The buses between the stations and the CG engine cross each memory column
# in the band's rows between its two memories. Cells placed there took the
# channel's tracks, and the route overflowed at its mouths. The rows between
# the two memories' halos, from channel_mouth outside the column's outer edge
# to channel_mouth beyond the end of its pin clearance, are therefore removed,
# so that the channel carries wires only; the end caps go where the cut rows
# now end.
set channels {}
foreach column [list $state_west $state_east] {
  set boxes [lmap inst [macros_of $state_master $column] { $inst getBBox }]
  set north_box [lindex $boxes 0]
  set south_box [lindex $boxes 1]
  if {[[lindex [macros_of $state_master $column] 0] getOrient] eq "MY"} {
    set x0 [on_sites [expr {[um [$south_box xMin]] - $channel_mouth}] -1]
    set x1 [on_sites [expr {[on_sites [expr {[um [$south_box xMax]] + $macro_halo}] 1] + $cap_width + $pin_clearance}] 1]
  } else {
    set x0 [on_sites [expr {[on_sites [expr {[um [$south_box xMin]] - $macro_halo}] -1] - $cap_width - $pin_clearance}] -1]
    set x1 [on_sites [expr {[um [$south_box xMax]] + $channel_mouth}] 1]
  }
  set y0 [expr {[um [$south_box yMax]] + $macro_halo}]
  set y1 [expr {[um [$north_box yMin]] - $macro_halo}]
  if {[[lindex [macros_of $state_master $column] 0] getOrient] eq "MY"} {
    lappend channels [list $x0 $y0 [on_sites [expr {$x1 + $channel_mouth}] 1] $y1]
  } else {
    lappend channels [list [on_sites [expr {$x0 - $channel_mouth}] -1] $y0 $x1 $y1]
  }
  puts [format "CHANNEL %.3f %.3f to %.3f %.3f um, no rows" {*}[lindex $channels end]]

  # PIN ESCAPE
  # A state memory has a pin on every M4 track of its pin edge. The rows in front
  # of that edge, up to the end of the pin clearance, are removed too, so that the
  # pins' wires spread before they meet cells. A partial blockage there was filled
  # to half density by the global placement and then emptied by the legalizer,
  # which stacked those cells along its inner edge and overflowed the route there.
  foreach box $boxes {
    if {[[lindex [macros_of $state_master $column] 0] getOrient] eq "MY"} {
      lappend channels [list [on_sites [um [$box xMax]] -1] [um [$box yMin]] $x1 [um [$box yMax]]]
    } else {
      lappend channels [list $x0 [um [$box yMin]] [on_sites [um [$box xMin]] 1] [um [$box yMax]]]
    }
  }
}

# Y-BUFFER ESCAPE
# The column channel continues under each y buffer to the station, and the rows
# in front of the y buffer's pin edge, up to ybuf_pin_clearance beyond the halo
# and the end caps, are removed, as for the state memories.
set ybuf_channels {}
foreach inst $insts column [list $state_west $state_east] {
  set box [$inst getBBox]
  set south_box [[lindex [macros_of $state_master $column] 1] getBBox]
  set y0 [expr {[um [$south_box yMax]] + $macro_halo}]
  set y1 [expr {[um [$box yMin]] - $macro_halo}]
  if {[$inst getOrient] eq "R0"} {
    set pin_x [on_sites [expr {[on_sites [expr {[um [$box xMin]] - $macro_halo}] -1] - $cap_width - $ybuf_pin_clearance}] -1]
    lappend ybuf_channels [list [on_sites [expr {[um [$box xMin]] - $channel_mouth}] -1] $y0 [um [$south_box xMin]] $y1]
    lappend ybuf_channels [list $pin_x [expr {$y1 + $macro_halo}] [on_sites [um [$box xMin]] 1] [um [$box yMax]]]
  } else {
    set pin_x [on_sites [expr {[on_sites [expr {[um [$box xMax]] + $macro_halo}] 1] + $cap_width + $ybuf_pin_clearance}] 1]
    lappend ybuf_channels [list [um [$south_box xMax]] $y0 [on_sites [expr {[um [$box xMax]] + $channel_mouth}] 1] $y1]
    lappend ybuf_channels [list [on_sites [um [$box xMax]] -1] [expr {$y1 + $macro_halo}] $pin_x [um [$box yMax]]]
  }
  puts [format "YBUF CHANNEL %.3f %.3f to %.3f %.3f um, PIN ESCAPE %.3f %.3f to %.3f %.3f um, no rows" \
    {*}[lindex $ybuf_channels end-1] {*}[lindex $ybuf_channels end]]
}
lappend channels {*}$ybuf_channels

foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [um [$box yMin]]
  set row_y1 [um [$box yMax]]
  set pieces [list [list [um [$box xMin]] [um [$box xMax]]]]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$row_y0 < $y0 - 1e-6 || $row_y1 > $y1 + 1e-6} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece low high
      if {$x0 > $low} { lappend kept [list $low [expr {min($high, $x0)}]] }
      if {$x1 < $high} { lappend kept [list [expr {max($low, $x1)}] $high] }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $pieces {
    lassign $piece low high
    set sites [expr {round(($high - $low) / $site_width)}]
    if {$sites < 1} continue
    odb::dbRow_create $block ${name}_$part $site [expr {round($low * $dbu)}] [lindex $origin 1] \
      $orient HORIZONTAL $sites [$site getWidth]
    incr part
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# M6 BAND
set band_low [expr {$core_y0 + $band_low_share * $slice_height}]
set band_high [expr {$core_y0 + $band_high_share * $slice_height}]
puts [format "BAND %s from %.3f to %.3f um; strip from %.3f to %.3f um" $band_layer $band_low $band_high $strip_x0 $strip_x1]

save_stage 1_floorplan

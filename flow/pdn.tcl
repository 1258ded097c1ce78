source flow/load.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BAND EDGES
# One set ends just below the band and the other starts just above it, so that the
# stretch fed by M5 alone is as short as the band allows.
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set band_low [expr {$band_low_share * $die_height - $band_margin}]
set band_high [expr {$band_high_share * $die_height + $band_margin}]
set m6_set [expr {2 * $m6_width + $m6_spacing}]
set below_top [expr {$band_low - $m6_band_gap - $m6_set - $core_y0}]
set below [expr {int(floor($below_top / $m6_pitch)) + 1}]
set below_offset [expr {$below_top - ($below - 1) * $m6_pitch}]
set above_offset [expr {$band_high + $m6_band_gap - $core_y0}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $band_layer -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M5 STRAPS
# Inside the band the cells are fed only along M5, over up to half the band's height
# from the M6 straps on either side. The M5 straps are therefore doubled, a second set
# half a pitch from the first, and widened; the router's rule that every M5 shape be
# one rectangle keeps the width the same over the whole height.
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {$m5_offset + $m5_pitch / 2}]

# M6 STRAPS
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $below_offset -number_of_straps $below
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $above_offset
# M6 STRAPS IN THE BAND
# Pairs across the band at a wide pitch, centred on its middle, so that the register
# files that reach into it and the cells there are fed from M6 within a few um and
# the top keeps most of the band's tracks for its buses.
set band_middle [expr {($band_low + $band_high) / 2}]
set band_first [expr {$band_middle - ($band_m6_sets - 1) / 2.0 * $band_m6_pitch - $m6_set / 2 - $core_y0}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $band_m6_pitch \
  -offset $band_first -number_of_straps $band_m6_sets
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The register files have their supplies on M4; the core's M5 straps cross them.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

# The grid generator leaves out every strap under a routing obstruction, so the
# band's obstruction, which keeps the slice's own signals off M6, is lifted while
# the grid is drawn, and put back in pieces between the straps in the band, a
# wide strap's spacing clear of them, since the router counts a strap that touches it.
set band_obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $band_layer} continue
  lappend band_obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}
if {[llength $band_obstructions] != 1} {
  error "GRID expected one obstruction on $band_layer, found [llength $band_obstructions]"
}
pdngen
set band_straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $band_layer} continue
      lappend band_straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
}
lassign [lindex $band_obstructions 0] obstruction_x0 obstruction_y0 obstruction_x1 obstruction_y1
set band_spacing [[$tech findLayer $band_layer] getSpacing [expr {round($m6_width * $dbu)}]]
set m6_layer [$tech findLayer $band_layer]
set from $obstruction_y0
set pieces 0
foreach strap [lsort -integer -index 0 $band_straps] {
  lassign $strap y0 y1 x0 x1
  if {$y1 <= $obstruction_y0 || $y0 >= $obstruction_y1} continue
  if {$y0 - $band_spacing > $from} {
    odb::dbObstruction_create $block $m6_layer $obstruction_x0 $from $obstruction_x1 [expr {$y0 - $band_spacing}]
    incr pieces
  }
  # Beside the strap's ends, between the core's edge and the die's
  set gap_y0 [expr {min($from, $y0 - $band_spacing)}]
  set gap_y1 [expr {$y1 + $band_spacing}]
  odb::dbObstruction_create $block $m6_layer $obstruction_x0 $gap_y0 [expr {$x0 - $band_spacing}] $gap_y1
  odb::dbObstruction_create $block $m6_layer [expr {$x1 + $band_spacing}] $gap_y0 $obstruction_x1 $gap_y1
  incr pieces 2
  set from [expr {max($from, $gap_y1)}]
}
odb::dbObstruction_create $block $m6_layer $obstruction_x0 $from $obstruction_x1 $obstruction_y1
incr pieces
puts "BAND obstruction in $pieces pieces between and beside the straps"

puts [format "GRID M6 sets: %d below the band to %.3f um, from %.3f um above it" \
  $below [expr {$core_y0 + $below_offset + ($below - 1) * $m6_pitch + $m6_set}] [expr {$core_y0 + $above_offset}]]
puts [format "GRID M6 sets in the band: %d at %.2f um pitch, from %.3f to %.3f um" \
  $band_m6_sets $band_m6_pitch [expr {$core_y0 + $band_first}] \
  [expr {$core_y0 + $band_first + ($band_m6_sets - 1) * $band_m6_pitch + $m6_set}]]

save_stage 3_pdn

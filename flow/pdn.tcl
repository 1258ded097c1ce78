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
set band_low [expr {$band_low_share * $die_height}]
set band_high [expr {$band_high_share * $die_height}]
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
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The register files have their supplies on M4; the core's M5 straps cross them.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

puts [format "GRID M6 sets: %d below the band to %.3f um, from %.3f um above it" \
  $below [expr {$core_y0 + $below_offset + ($below - 1) * $m6_pitch + $m6_set}] [expr {$core_y0 + $above_offset}]]

save_stage 3_pdn

set design cgd_slice

# FLOORPLAN
set utilization 0.62
set row_height 0.27
set site_width 0.054
set die_rows 612                       ;# 165.24 um, the height of the die's row
set core_margin_x 1.08
set core_margin_y 1.08
set outline_step 0.432                 ;# die width snaps up to this, 8 sites and 9 M5 tracks

# M6 band: the middle third of the height, kept for the top's buses
set band_low_share [expr {1.0 / 3}]
set band_high_share [expr {2.0 / 3}]
set band_margin 1.28                   ;# um added at each edge, 20 tracks, for the 39 that the band's straps close

# MACROS
set macro_master fakeregfile_128x64
set forward_pattern {*fwd*}            ;# instances of the forward copy
set hermitian_pattern {*herm*}         ;# instances of the Hermitian copy
set macro_orient MY                    ;# pin edge, at x = 0 in the LEF, faces east
set pin_clearance 10.0                 ;# open space in front of every pin edge
set macro_channel 16.5                 ;# between the two macro columns; rows under 14 um get no taps
set macro_halo 1.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
# North to south along the east edge, inside the band; buses in bit order.
set pin_order {rst_n scan_en scan_in dl_valid dl_kind dl_addr dl_data clk ul_valid ul_kind ul_data scan_out}
set pin_layer M4
set pin_depth 0.2
set pin_band_margin 1.0

# POWER GRID
set rail_width 0.018
set m5_width 0.408                      ;# doubled and widened for the band, from the sign-off drop
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_band_gap 0.5                    ;# from an M6 strap to the band
set band_m6_sets 3                      ;# pairs across the band, for the register files in it
set band_m6_pitch 18.9                 ;# between them, centred on the band's middle

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set band_layer M6

# SCAN
set scan_chains 8
set scan_exclude {}                    ;# first stages of synchronizers, by instance name
set scan_pairs {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# PLACEMENT
set place_density 0.70
set tie_group 16                       ;# register file pins on one tie cell
set setup_margin 10                    ;# ps
set hold_margin 10                     ;# ps

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 30                    ;# ps

# GLOBAL ROUTE
set layer_adjustment 0.25

# FINAL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set supply_volts 0.77                  ;# the fast corner, whose power is the highest

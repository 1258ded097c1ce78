set design cgd_top

# MACROS
# The top holds the state memories, the y buffer and the four hardened slices.
# The slice's views come from its own build, one Liberty file per corner.
set state_master fakeram7_64x256
set ybuf_master fakeram_256x128
set slice_master cgd_slice
set macro_names [list $state_master $ybuf_master]
set slice_dir [expr {[info exists ::env(SLICE_DIR)] ? $::env(SLICE_DIR) : "build/cgd_slice"}]
set slice_lef $slice_dir/cgd_slice.lef
set macro_lefs [concat [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }] [list $slice_lef]]
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]

proc corner_libs {corner {vts {L SL}}} {
  global lib_dir macro_libs slice_dir
  set files {}
  foreach vt $vts {
    set tag ${vt}VT
    lappend files $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return [concat $files $macro_libs [list $slice_dir/cgd_slice_${corner}.lib]]
}

# FLOORPLAN
# The core is exactly as tall as a slice, and its margin is a whole number of rows
# and of M4 tracks (2.16 um), so that the slices' pins land on the top's tracks.
set row_height 0.27
set site_width 0.054
set core_margin_x 2.16
set core_margin_y 2.16
set outline_step 0.432
set strip_frozen 252.288                ;# um, the strip of the outline frozen at RTL freeze (die 701.568 x 169.56 um)
set channel_width 10.8                 ;# between u_slice0 and u_slice1, and u_slice2 and u_slice3
set strip_utilization 0.55
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_orients {R0 R0 MY MY}

# M6 band: the middle third of the slice's height
set band_low_share [expr {1.0 / 3}]
set band_high_share [expr {2.0 / 3}]
set band_margin 1.28                   ;# um by which the slice widens its band at each edge
set band_layer M6
set band_adjustment 0.05               ;# global-route capacity held back on M6 outside the strip

# CENTRE STRIP MACROS
# The state memories stand in two columns of two, either side of the CG engine,
# with their pin edges facing it and the band's rows free between them. Each
# y-buffer macro stands upright on the north edge, back to back with a column's
# north memory, its pin edge facing the station at the strip's edge.
set state_west {*u_mem_p* *u_mem_r*}  ;# north first
set state_east {*u_mem_x* *u_mem_diag*}
set ybuf_order {*u_ybuf0* *u_ybuf1*}   ;# west first
set ybuf_orients {R0 MY}               ;# pins facing west and east
set station_room 24.0                  ;# um from each strip edge to the y buffer's pin edge
set ybuf_gap 2.16                      ;# between a y buffer and the state memory in front of it
set column_gap 44.92                   ;# between the south and north memory of a column
set macro_halo 2.0
set pin_clearance 10.0                 ;# rows removed in front of a state memory's pin edge, beyond the halo
set ybuf_pin_clearance 6.0             ;# the same for a y buffer, whose pins stand six tracks apart
set channel_mouth 6.0                  ;# rows also removed beyond both ends of a column's channel

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
# Streams on the north edge of the strip, west to east, and the APB, clocks,
# resets and scan on the south edge; buses in bit order.
set north_pins {chan_tdata chan_tvalid chan_tready chan_tlast chan_tuser
                rx_tdata rx_tvalid rx_tready rx_tlast rx_tuser
                eq_tdata eq_tvalid eq_tready eq_tlast eq_tuser}
set south_pins {scan_in scan_en paddr psel penable pwrite pwdata
                presetn pclk clk rst_n prdata pready pslverr scan_out}
set pin_layer M5
set pin_depth 0.5
set pin_edge_margin 8.0                ;# from each end of the strip

# POWER GRID
# The strip repeats the slice's lower grid. M7 straps run over the whole die and
# reach the slices' M6 pins; M8 and M9 form the mesh under the bumps.
set rail_width 0.018
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.3
set m6_inset 5.4                       ;# strip edge to the first M6 strap, room for the band's wires
set m7_width 0.544
set m7_spacing 0.512
set m7_pitch 10.8
set m7_offset 2.0
set slice_m7_spacing 0.416             ;# the slices' own M7 over each slice, pairs at 1.92 um
set slice_m7_pitch 1.92
set slice_m7_offset 0.64
set band_m7_step 4                      ;# every fourth of those pairs reaches the slices' M6 pins in the band,
set band_m7_dense 36.0                 ;# and every pair within this many um of a slice's macro side, over its register files
set m8_width 2.0                       ;# the widest the layer allows
set m8_spacing 1.6
set m8_pitch 7.2
set m8_offset 2.0
set m9_width 2.0
set m9_spacing 1.6
set m9_pitch 7.2
set m9_offset 2.0
set m6_m7_cut_pitch 0.078              ;# wider than pdngen's default, for the V6 spacing rule
set m8_m9_cut_pitch 0.114

# Drop check: the slow corner's supply and a flat input activity
set m8_resistance 8.4e-3               ;# from the extraction rules
set m9_resistance 8.9e-3
set supply_volts 0.63
set drop_activity 0.2

# Bumps: fine-pitch micro-bump pads of 12 um at a 25 um pitch, VDD and VSS as on a checkerboard
set bump_pitch 25.0
set bump_size 12.0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set region_inset 1.2                   ;# about two gcells

# SCAN
# Seven chains on clk and one on pclk, by the scan port bits that they use; the
# first stage of each synchronizer stays plain.
set scan_domains {
  clk  {32 33 34 35 36 37 38}
  pclk {39}
}
set scan_exclude {*stage1*}
set scan_pairs {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# PLACEMENT
set place_density 0.65
set repair_effort high
set setup_margin 10                    ;# ps
# The constraints' hold uncertainty already holds 8 ps. With 10 ps more and
# padding at every stage, the tree stage and the global route added 18,500 hold
# buffers, 13,000 of them on scan links, and hold ended 9 ps above the margin.
set hold_margin 3                      ;# ps

# ECO
set eco_setup_margin 15                ;# ps, on the routed layout's extraction
set eco_hold_margin 3                  ;# ps; at 10 ps the first round took 7,686 buffers for 715 ends
set apb_flow_output_budget 6500        ;# ps at the APB outputs from the tree on (constraints/cgd_top_flow.sdc)
set flavour_target 20                  ;# ps: paths under it take faster cells (flow/top/flavour_swap.tcl)
set flavour_hold_guard 10              ;# ps of hold slack that a changed cell keeps at both corners
set flavour_max_cells 1000             ;# cells changed at most, for each clock
set flavour_max_passes 40
# The sign-off read hold at FF 8.4 ps tighter than the routed layout's own
# extraction on a path from u_slice2/ul_data[328] into the uplink station
# behind its clock gate, where 157 ps of the capture clock's tree is not shared
# with the launch at the slice's pin and came out about 7% slower there (run
# top_clock_skew_6). The registers that the slices' outputs reach are repaired
# with this much hold uncertainty at their clock pins, the constraints' 8 ps
# and 7 ps more, in the ECO rounds alone.
set slice_end_hold_uncertainty 15      ;# ps
# Flat timing takes the port budgets from a register near the mean arrival of
# every register of the die, the slices' included, so the slices' offset from
# the top's registers moves the stream inputs' hold there. Their registers are
# repaired with the offset's limit of 20 ps added, in the ECO rounds.
set port_end_hold_uncertainty 28       ;# ps: the constraints' 8 and 20 more
set port_end_hold_inputs {chan_t* rx_t* eq_tready}

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 30                    ;# ps
set outer_slices {u_slice0 u_slice3}      ;# clock pins 120 um from the nearest rows
set outer_slice_delay BUFx2_ASAP7_75t_L

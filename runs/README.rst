Runs
====

Each row is a run that decided something, with its record beside this file.
Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner
for hold, with 5% OCV and 21 ps (setup) and 8 ps (hold) of uncertainty, in ps.
Cells are logic cells without taps and fillers. Overflow counts the global
router's edges over the adjusted capacity; all of them still had free tracks.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC markers
     - area (um²)
     - cells
   * - `slice_trial_routing <slice_trial_routing.rst>`_
     - detailed route (command trial, no result)
     -
     -
     -
     -
     - 551 pins, then 772, then 0
     -
     -
   * - `slice_clock_after_tree <slice_clock_after_tree.rst>`_, placed
     - placement
     - 47.0
     - 0
     - 7.7
     -
     -
     - 10,582
     - 59,651
   * - `slice_clock_after_tree <slice_clock_after_tree.rst>`_, final
     - extracted after detailed route
     - 24.7
     - 0
     - 9.6
     - 33
     - 0
     -
     -
   * - `slice_first_routed <slice_first_routed.rst>`_, placed
     - placement
     - 35.7
     - 0
     - 4.9
     -
     -
     - 10,588
     - 59,781
   * - `slice_first_routed <slice_first_routed.rst>`_, final
     - extracted after detailed route
     - 27.8
     - 0
     - 9.0
     - 46
     - 0
     - 10,853
     - 62,511
   * - `slice_signoff_1 <slice_signoff_1.rst>`_
     - sign-off of the first routed layout
     - 33.9
     - 0
     - 9.7
     - 46
     - 0 router, 1 deck (V0.M1.AUX.3)
     - 10,853
     - 62,511
   * - `slice_signoff_2 <slice_signoff_2.rst>`_, final
     - extracted after detailed route
     - 20.3
     - 0
     - 9.3
     - 117
     - 0
     - 10,866
     - 62,509
   * - `slice_signoff_2 <slice_signoff_2.rst>`_, sign-off
     - sign-off, 0.408 um M5 and M2 to M6 routing
     - 26.1
     - 0
     - 9.1
     - 117
     - 0 router, 0 deck
     - 10,866
     - 62,509
   * - `slice_signoff_3 <slice_signoff_3.rst>`_, sign-off
     - sign-off again, same layout, current RTL and view GDS
     - 26.1
     - 0
     - 9.1
     - 117
     - 0 router, 0 deck
     - 10,866
     - 62,509
   * - `top_first_placement <top_first_placement.rst>`_, run A
     - placement (stand-in slice views)
     - -58.0
     - -4,107
     - -14.8
     - 37,417
     -
     -
     -
   * - `top_first_placement <top_first_placement.rst>`_, run F
     - placement (stand-in slice views)
     - 28.2
     - 0
     - -13.7
     - 10
     -
     - 14,443
     - 99,011
   * - `top_first_placement <top_first_placement.rst>`_, run H
     - placement
     - -12.8
     - -106.6
     - -9.7
     - 215
     -
     - 14,574
     - 100,064
   * - `top_column_channels <top_column_channels.rst>`_, run I
     - placement (slice views of 23:19)
     - -23.1
     - -2,445.7
     - -10.2
     - 1,061
     -
     -
     - 104,390
   * - `top_column_channels <top_column_channels.rst>`_, run O, placed
     - placement
     - 33.3
     - 0
     - -9.9
     - 2
     -
     -
     - 104,394
   * - `top_column_channels <top_column_channels.rst>`_, run O, routed
     - global route (detailed route blocked at the y buffer's pins)
     - 20.8
     - 0
     - 12.6
     - 7
     -
     -
     - 118,626
   * - `top_ybuf_upright <top_ybuf_upright.rst>`_, run P
     - global route, stopped in repair (y buffer upright, back to back)
     - -342.1
     - -26,100.8
     -
     - 15,849
     -
     -
     -
   * - `top_ybuf_upright <top_ybuf_upright.rst>`_, run Q
     - detailed route, stopped (y buffer upright, facing each other)
     - -118.8
     - -24,943.9
     - 14.5
     - 31,475
     - 3,128 router (iteration 6, stopped)
     -
     - 131,919
   * - `top_ybuf_behind <top_ybuf_behind.rst>`_, run W1
     - global route (y buffer behind the north memories, station room 36 um)
     - -76.0
     - -14,254.1
     - 10.9
     - 3,121
     -
     -
     - 131,513
   * - `top_ybuf_behind <top_ybuf_behind.rst>`_, run W2
     - detailed route (station room 28 um)
     - -43.1 (global route)
     - -1,204.8
     - 14.6
     - 54
     - 0 router
     -
     - 117,109
   * - `top_ybuf_behind <top_ybuf_behind.rst>`_, run W6, global route
     - global route (station room 24 um)
     - 13.2
     - 0
     - 15.1
     - 42
     -
     -
     - 119,913
   * - `top_routed <top_routed.rst>`_, detailed route
     - extracted after detailed route
     - -32.4
     - -1,168.6
     - -18.8
     - 42
     - 0 router
     -
     - 119,913
   * - `top_routed <top_routed.rst>`_, ECO
     - extracted after the two ECO rounds
     - 2.7
     - 0
     - 3.1
     -
     - 0 router
     -
     - 125,749
   * - `top_tree_and_grid <top_tree_and_grid.rst>`_, run X, global route
     - global route, propagated clocks
     - -12.7
     - -12.7
     - 9.1
     - 122
     -
     -
     - 122,353
   * - `top_tree_and_grid <top_tree_and_grid.rst>`_, run X, ECO
     - extracted after the two ECO rounds
     - 15.2
     - 0
     - 9.8
     -
     - 0 router
     - 95,321 (with the slices and memories)
     - 123,666
   * - `top_tree_and_grid <top_tree_and_grid.rst>`_, run Y, global route
     - global route (slices' M7 cut at the band)
     - 5.3
     - 0
     - 10.1
     - 3,492
     -
     -
     - 126,704
   * - `top_tree_and_grid <top_tree_and_grid.rst>`_, run Y, ECO
     - extracted after the two ECO rounds
     - 14.3
     - 0
     - 9.3
     -
     - 0 router
     -
     - 128,043
   * - `top_signoff <top_signoff.rst>`_, sign-off of run Y
     - sign-off, both modes
     - 22.0
     - 0
     - 9.2
     - 3,492
     - 0 router; 132 deck markers at a slice's register-file pins
     - 16,712 (cells)
     - 123,194
   * - `top_signoff_2 <top_signoff_2.rst>`_, ECO stage with slew buffers
     - extracted after the two ECO rounds
     - 13.2
     - 0
     - 9.3
     -
     - 0 router
     -
     - 128,052
   * - `top_signoff_2 <top_signoff_2.rst>`_, sign-off
     - sign-off, both modes
     - 22.0
     - 0
     - 9.2
     -
     - 0 router; 132 deck markers at a slice's register-file pins
     - 16,712 (cells)
     - 123,203
   * - `top_clock_skew <top_clock_skew.rst>`_, tree repair and tighter tree
     - scratch copies, extracted after the final stage
     - 13.2
     - 0
     - 9.3
     -
     - 0 router
     -
     - 128,052
   * - `top_eco <top_eco.rst>`_, relink and ECO rounds
     - extracted after the ECO rounds on the ECO slice's views
     - 15.2
     - 0
     - 9.3
     -
     - 0 router
     -
     - 128,060
   * - `top_eco <top_eco.rst>`_, first sign-off
     - sign-off, both modes
     - 21.7
     - 0
     - 9.2
     -
     - 0 router; 132 deck markers at a slice's register-file pins
     - 16,713 (cells)
     - 123,211
   * - `top_clock_skew_4 <top_clock_skew_4.rst>`_, divider's clock gates copied
     - extracted after the final stage
     - 15.1
     - 0
     - 9.8
     -
     - 0 router
     -
     - 120,706
   * - `top_hold_repair <top_hold_repair.rst>`_, run D
     - extracted after the final stage
     - 15.4
     - 0
     - 3.4
     -
     - 0 router
     -
     - 115,219
   * - `signoff_clean <signoff_clean.rst>`_, slice
     - sign-off, both modes, clean clone
     - 26.1
     - 0
     - 9.1
     -
     - 0 router, 0 deck markers
     - 9,106 (cells)
     - 62,509
   * - `signoff_clean <signoff_clean.rst>`_, top
     - sign-off, both modes, clean clone
     - 20.9
     - 0
     - 1.1
     -
     - 0 router; 132 deck markers at a slice's register-file pins
     - 16,062 (cells)
     - 115,219

   * - `slice_band_supply <slice_band_supply.rst>`_, trial 1, top
     - global route
     - -0.8
     - -5.4
     - 2.9
     - 179
     -
     -
     - 119,492
   * - `slice_band_supply <slice_band_supply.rst>`_, trial 2, slice
     - detailed route
     - 20.7
     - 0
     - 9.1
     -
     - 0 router
     -
     - 62,571
   * - `slice_band_supply <slice_band_supply.rst>`_, trial 2, top
     - global route
     - 4.9
     - 0
     - 3.1
     - 2,634
     -
     -
     - 121,394
   * - `top_clock_skew_5 <top_clock_skew_5.rst>`_, tree wires at most 80 um (taken back)
     - extracted after the final stage
     - -2.5
     - -2.5
     - 3.0
     -
     - 0 router
     -
     - 122,518
   * - `top_clock_skew_6 <top_clock_skew_6.rst>`_, tree for the sinks alone, ECO rounds as trials
     - extracted after the final stage
     - 10.0
     - 0
     - 3.1
     -
     - 0 router
     -
     - 122,243
   * - `top_clock_skew_6 <top_clock_skew_6.rst>`_, and hold repair behind the slices
     - extracted after the final stage
     - 9.7
     - 0
     - 3.1
     -
     - 0 router
     -
     - 122,282
   * - `top_clock_skew_7 <top_clock_skew_7.rst>`_, routed tree balanced by threshold flavour (release 1.1)
     - extracted after the final stage
     - 15.5
     - 0
     - 3.1
     -
     - 0 router
     -
     - 122,285
   * - `signoff_release_1_1 <signoff_release_1_1.rst>`_, slice
     - sign-off, both modes, clean clone
     - 26.5
     - 0
     - 8.9
     -
     - 0 router, 0 deck markers
     - 9,110 (cells)
     - 62,571
   * - `signoff_release_1_1 <signoff_release_1_1.rst>`_, top
     - sign-off, both modes, clean clone
     - 27.4
     - 0
     - 1.1
     - 1,671
     - 0 router; 174 deck markers at the slices' register files
     - 16,283 (cells)
     - 113,510
   * - `signoff_release_1_1_rc2 <signoff_release_1_1_rc2.rst>`_, slice
     - sign-off, both modes, clean clone
     - 26.5
     - 0
     - 8.9
     -
     - 0 router, 0 deck markers
     - 9,110 (cells)
     - 62,571
   * - `signoff_release_1_1_rc2 <signoff_release_1_1_rc2.rst>`_, top
     - sign-off, both modes, clean clone
     - 16.4
     - 0
     - 1.0
     -
     - 0 router; 64 deck markers inside the slices' register files
     - 16,588 (cells)
     - 117,433
   * - `signoff_release_1_1_rc3 <signoff_release_1_1_rc3.rst>`_, slice (release 1.1)
     - sign-off, both modes, clean clone
     - 26.5
     - 0
     - 8.9
     -
     - 0 router, 0 deck markers
     - 9,110 (cells)
     - 62,571
   * - `signoff_release_1_1_rc3 <signoff_release_1_1_rc3.rst>`_, top (release 1.1)
     - sign-off, both modes, clean clone
     - 20.4
     - 0
     - 1.4
     -
     - 0 router; 98 deck markers inside the slices' register files
     - 16,588 (cells)
     - 117,436
   * - `cell_recovery <cell_recovery.rst>`_, slice (release 1.2)
     - extracted after detailed route
     - 18.8
     - 0
     - 6.9
     -
     - 0 router
     - 10,649
     - 59,549
   * - `top_clock_outer_slices <top_clock_outer_slices.rst>`_, top (release 1.2), eleven routed trials of the clock branches
     - extracted after the final stage
     - 10.4
     - 0
     - 4.1
     -
     - 0 router
     - 94,665
     - 105,880
   * - `signoff_release_1_2 <signoff_release_1_2.rst>`_, slice (release 1.2)
     - sign-off, both modes, clean clone
     - 29.7
     - 0
     - 6.2
     -
     - 0 router, 0 deck markers
     - 8,889 (cells)
     - 59,549
   * - `signoff_release_1_2 <signoff_release_1_2.rst>`_, top (release 1.2)
     - sign-off, both modes, clean clone
     - 15.3
     - 0
     - 3.1
     -
     - 0 router; 132 deck markers inside the slices' register files
     - 15,534 (cells)
     - 105,880
   * - `slice_clock_slew <slice_clock_slew.rst>`_, slice, trial b (not kept)
     - sign-off, slack, power and clocks only
     - 24.6
     - 0
     - 6.3
     -
     - not read
     - 10,652
     - 59,682
   * - `top_closure_1_2 <top_closure_1_2.rst>`_, top (release 1.2)
     - extracted after the final stage
     - 20.0
     - 0
     - 4.7
     -
     - 0 router
     - 94,253
     - 105,389
   * - `signoff_release_1_2_rc2 <signoff_release_1_2_rc2.rst>`_, top (release 1.2)
     - sign-off, both modes, clean clone
     - 22.9
     - 0
     - 3.8
     -
     - 0 router; 98 deck markers inside the slices' register files
     - 15,123 (cells)
     - 105,389
   * - `top_frame_pairing <top_frame_pairing.rst>`_, top, first layout on the
       frame-pairing netlist (not kept)
     - extracted after the final stage
     - -0.4
     - -0.4
     - 5.0
     -
     - 0 router
     - not read
     - 107,176
   * - `top_frame_pairing <top_frame_pairing.rst>`_, top, placement without
       threshold swaps, balance on every sink (release 1.3)
     - extracted after the final stage
     - 12.9
     - 0
     - 4.9
     -
     - 0 router
     - not read
     - 105,246
   * - `signoff_release_1_3 <signoff_release_1_3.rst>`_, top (release 1.3)
     - sign-off, both modes, clean clone
     - 8.3
     - 0
     - 2.1
     -
     - 0 router; 98 deck markers inside the slices' register files
     - not read
     - 102,959

Records that decided something without a layout of their own:

* `slice_gatesim_race <slice_gatesim_race.rst>`_: why the sign-off's
  gate-level run of the routed slice failed (a race in the bench).
* `slice_power_drop <slice_power_drop.rst>`_: the slices' power and drop by
  the layout tool, beside the sign-off's.
* `drc_cover <drc_cover.rst>`_: drc at the register files' pins, at the top
  and over six draws of the slices' windows.
* `drc_view_pins <drc_view_pins.rst>`_: the register files' LEF pins drawn
  in the slice's GDS view, and what the top's drc reads then.
* `handoff <handoff.rst>`_ and `handoff_timing_gap <handoff_timing_gap.rst>`_:
  the hand-off views, their read-backs, and the top's setup gap between them
  and the sign-off.

The routed slice of release 1.1 (M2 to M6), with its three pairs of supply
straps across the band (run ``slice_band_supply``):

.. image:: cgd_slice_band_supply.png

The placed slice of the last run:

.. image:: cgd_slice_placed.png

The routed slice of ``slice_signoff_2``, with the routing layers M2 to M6 and
the band's obstruction:

.. image:: cgd_slice_routed.png

The top of run Y, placed and routed (M2 to M7), with the four slices in one
row:

.. image:: cgd_top_placed.png

.. image:: cgd_top_routed.png

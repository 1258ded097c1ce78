Slice: supply across the M6 band (release 1.1)
==============================================

Release 1.0 fed the slice's M6 band (55.08 to 110.16 um) along M5 alone, and
the two register files that reach into it, ``u_herm_ram.g_macro[1]`` and
``u_fwd_ram.g_macro[1]``, set the slice's drop: the layout tool's analysis
read 1.90% on VDD and 1.58% on VSS at their supply pins (run
``slice_power_drop``). The specification's "Floorplan and power of the
slice" ("Drop in the band") derives that drop from their currents and weighs
three ways of mending it. This record follows the chosen one, M6 supply pairs
across the band, from the first trial through the review of the plan to the
layouts that went to sign-off. Every run was judged at placement and at global
route, with the slice's own drop analysis, before detailed routing.

All runs are on this machine at 8 threads. The release 1.0 figures come from
a rebuild of commit 5c5cfa7 in a folder of its own, which gave the same drop
as run ``slice_power_drop`` to the last digit.

Runs
----

* Release 1.0, rebuilt (5c5cfa7).
* Trial 1 (commits 01f2670 to 624ba53): three pairs of 0.288 um M6 straps
  18.9 um apart about the band's middle, the band's obstruction lifted while
  the grid is drawn (the grid generator leaves out straps under it) and put
  back in pieces between the pairs; at the top, M7 pieces on every fourth of
  the slices' M7 pairs, from each new pin to the nearest M8 strap.
* Trial 2 (commits 73c6262 and 1ee52d9), after the review of the plan
  (``doc/design_review.rst``, G1 to G9): the band widened by 1.28 um at each
  edge, M6 over the slices outside the band closed at the top, M7 pieces on
  every pair within 36 um of a slice's macro side, and the strip's frozen
  width kept (below).

The first trial's obstruction touched the pairs, and the router listed 6, then
12 uncounted faults between them; with the pieces a wide strap's spacing
(0.072 um) clear of the pairs it lists none. Those pieces still left the
pairs' heights open beyond the straps' ends, between the core's edge and the
die's, and the router put a slice wire of 0.9 um on M6 there (x = 104.76 to
105.68 um, y = 82.75 um, in the abstract of trial 2). Pieces beside the
straps' ends now close those gaps, and the floorplan check, which now looks
at every strip of the band across the die, failed on that layout (widest gap
1.080 um) and passes on the new one (0.072 um).

Drop of the slice by the layout tool
------------------------------------

``make slice-power-drop-place``, ``slice-power-drop-groute`` and
``slice-power-drop``: TT, the workload's gate-level activity on the stage's
netlist, 2.0 mW above Liberty for each register file, every M6 pin shape held
at the supply; worst drop at any instance pin, in % of 0.70 V, VDD / VSS.
Before the tree the clock is ideal: the first reading of the placed slice
with a propagated clock took the unbuffered clock net's slew and read
383 mW, which the ideal clock brings back to 84.4 mW.

.. list-table::
   :header-rows: 1

   * - layout
     - placement
     - global route
     - routed
   * - release 1.0
     - 1.867 / 1.554
     - 1.892 / 1.581
     - 1.895 / 1.584
   * - trial 1
     - 0.407 / 0.432
     - 0.601 / 0.516
     - 0.599 / 0.517
   * - trial 2
     - 0.485 / 0.342
     - 0.604 / 0.516
     - 0.605 / 0.518

In the routed trial 2 the register files' supply pins read at most 3.40 mV
(0.49%) on VDD and 2.40 mV (0.34%) on VSS, against 13.3 and 11.1 mV before,
and the worst cell in the band 2.65 and 3.62 mV. The worst points now lie at
leaf clock buffers beside the macro column, ``clkbuf_leaf_77_clk`` (11.0,
32.7 um) and ``clkbuf_leaf_94_clk`` (11.0, 66.4 um). The plan's line model
gave 2.2 mV at the files from their own current alone.

The slice's own timing moved little: setup at placement +35.7 ps in all three
(the pairs take no placement room), at global route +20.0, +17.7 and +19.5 ps,
after the final stage +20.3, +19.2 and +20.7 ps (the flow's figures).

The routed slice of trial 2 (M2 to M6): the three pairs cross the band's
obstruction, which is drawn dark.

.. image:: cgd_slice_band_supply.png

The top's band at global route
------------------------------

``M6 BAND`` lines of ``build/cgd_top/9_global_route.log``, at the middle of
each inner slice, and the global router's count of gcell edges over their
adjusted capacity (every one of them with free tracks).

.. list-table::
   :header-rows: 1

   * - layout
     - band nets, ``u_slice1`` / ``u_slice2``
     - nets crossing outside the band
     - edges over
     - setup at global route
   * - release 1.0
     - 673 / 671 on 860 tracks
     - 0
     - 2,172
     - -35.1 ps
   * - trial 1
     - 665 / 661
     - 8 / 10
     - 179
     - -0.8 ps
   * - trial 2
     - 673 / 671 on 860 free tracks of 900
     - 0
     - 2,634
     - +4.9 ps

In trial 1 the pairs closed 39 tracks, and 8 and 10 outer nets crossed the
inner slices on M6 outside the band, in the gaps of the slice's own M6 that
the abstract leaves open (review findings G1 to G3). Trial 2 gives the band's
tracks back and closes M6 over the slices outside it.

Outline of the top
------------------

With the new slice views the top's synthesis came out 238 um² larger (12,837.7
against 12,599.7 um² of cells), and the floorplan's formula gave a strip of
254.880 um, a die of 704.160 x 169.560 um (119,397 um², over the locked
118,958). The top's settings now hold the strip at its frozen 252.288 um; the
floorplan log prints the formula's figure beside it.

The ECO on the new frozen slice
-------------------------------

* The ECO copies the routed slice once. After the slice was rebuilt the copy
  still held trial 1's layout, and the ECO was first made on it. The cones
  step now stops when the copy and the slice differ; it stopped on that copy.
* With the same patch and script on the new frozen slice, repair by sizing
  and buffering ended at -25.2 ps at global route and -16.7 ps after the final
  stage (the flow's figures), where the rebuilt release 1.0 gives -0.8 and
  +4.1 ps. The worst path runs from ``u_ctrl.pipe_row[33]`` through the new
  adder's full-adder chain to ``u_herm.u_norm_acc.acc[3][23]``.
* On copies of the edit: letting repair close the ends within reach gave
  -25.5 ps, with a larger area budget -25.7 ps; letting it rebuild the new
  cones' logic (the frozen cells stay dont_touch) gave +17.2 ps. The script
  now does that (commit 28cec1a), and the ECO's final stage reads +19.9 ps.
* The edit removes 1,272 cells of the frozen slice, 80 of which the sign-off's
  except list of release 1.0 did not name. ``eco/except_list.py`` writes the
  list from the edit's own record; the sign-off's frozen check passes with it.

Sign-off in the working build
-----------------------------

Before the clean run, in the working build on commit 1ee52d9:

.. code-block:: text

   SIGNOFF PASS cgd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   drop/VDD  0.54414 % (at most 1), 3.81 mV at clkbuf_leaf_77_clk (11.016, 32.67)
   drop/VSS  0.45729 % (at most 1), 3.2 mV at clkbuf_leaf_94_clk (11.016, 66.42)

``signoff run signoff/cgd_top.toml --only slack,electrical,ir,power,clocks``
passed slack, electrical (slew and capacitance with the M7 pieces over the
band), power and ir (1.55% on VDD and 1.70% on VSS, against 1.710% and 1.868%
in release 1.0). ``make top-clock-check`` read a skew of 32.1 ps at SS and
33.0 ps at FF (36.8 and 27.4 ps in release 1.0), and ``make top-flat-timing``
+22.0 ps of setup and +16.8 / +4.8 ps of hold in ``func``. The sign-off of
record is run ``signoff_release_1_1``.

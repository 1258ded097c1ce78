Top: column channels, pin clearance and the clock tree
======================================================

These runs take the top from the placement of ``top_first_placement`` (run H)
through the clock tree to global routing. The slice's views were written anew
from its routed layout at 23:19, so synthesis ran again against them: 89,934
cells, 14,458 flops and 12,599.7 um² of cells, which narrows the strip to
252.288 um and the die to 701.568 um. Timing is at SS for setup and FF for
hold, in ps. Overflow is the global router's total over the adjusted capacity,
in tracks; every edge counted still had free tracks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - setup TNS
     - hold, fast
     - overflow at placement
   * - H again, slice views of 22:47
     - -12.8
     - -106.6
     - -9.7
     - 211
   * - I: H on the new slice views
     - -23.1
     - -2,445.7
     - -10.2
     - 1,074
   * - J: as I, no rows in the channel between each column's memories
     - -34.8
     - -706.0
     - -9.3
     - 632
   * - K: as J, the channel 6 um wider on the outer side
     - -21.3
     - -1,729.1
     - -9.3
     - 24
   * - L: as K, scan_en on the shift period in the flow
     - 31.4
     - 0
     - -10.1
     - 113
   * - M: as L, columns 12% of the strip inside its edges, not 22%
     - 27.8
     - 0
     - -8.8
     - 23
   * - N: as M, no rows in the pin clearance either
     - 47.0
     - 0
     - -9.8
     - 4
   * - O: as N, the channel also 6 um longer on the inner side
     - 33.3
     - 0
     - -9.9
     - 2

Run O, stage by stage (run N's global route had 18 tracks over):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold, slow
     - hold, fast
     - cells
     - overflow
   * - placement
     - 33.3
     - 0
     - 11.0
     - -9.9
     - 104,394
     - 2
   * - clock tree and repair
     - -19.6
     - -19.6
     - 21.3
     - 10.0
     - 118,392
     -
   * - global route and repair
     - 20.8
     - 0
     - 40.4
     - 12.6
     - 118,626
     - 7

The band carries 660 and 657 nets on its 860 M6 tracks over the inner slices,
and no edge over them overflows. Hold is not repaired at placement, so its
figure there only says that the fast corner has work to do.

Cause of the overflow
---------------------

Every overflowing edge of run H was horizontal, on the gcell columns at the
state memories' inner edges (x = 313 and 389 to 391 um), and nearly all of
them between the two memories of a column (y = 50 to 93 um):

.. code-block:: text

   H 312.9300 53.0100 capacity 14 usage 16
   H 388.7400 55.8600 capacity 17 usage 18
   H 391.0200 70.7000 capacity 16 usage 18

A column leaves the buses from the stations to the CG engine one passage, the
44.9 um between its memories, plus M6 over the memories. The placer filled
that passage at the same density as the centre (2,486 cells in 20 x 38 um,
against 2,693 in the centre), and placed cells take M2 and M4 from the
router: a gcell with cells had 13 to 22 horizontal tracks, an empty one 27.
About 1,500 nets cross each column (the uplink stations' 768 bits on each
side, 540 of them with ``u_ul`` registers, and the downlink), so the passage
ran out at its mouths.

Two settings that seemed to help did not work as written:

* The 10 um "half density" area in front of each pin edge held no cell in any
  run. The global placement fills a partial blockage to half density, and the
  legalizer then moves every cell out of it, to the nearest free sites. Those
  cells stood in a wall along its inner edge, and run M's remaining overflow
  lay in the one gcell column 2 um beyond it (x = 302.1 um, 78 of 135 tracks
  at global route).
* A lower placement density everywhere (0.55) took the overflow from 211 to 56
  but lost 29 ps of setup, and the results moved by hundreds of tracks with
  small changes of the placement.

Fixes
-----

* The rows of each column's channel are removed, from 6 um outside the
  column's outer edge to the end of its pin clearance, between the two
  memories' halos (``COLUMN CHANNELS`` in ``flow/top/floorplan.tcl``). With
  cells there, the passage's own nets took its tracks. Without the outer 6 um
  the overflow only moved to the outer mouth (632 tracks at x = 420 um).
* The rows of the pin clearance are removed as well, in place of the partial
  blockage, so that no legalizer wall forms in front of the pins (run N), and
  the channel runs 6 um past the pin clearance on the inner side too (run O).
* The columns stand 12% of the strip's width inside its edges (``station_room``).
  At 22% the CG engine had 46 um between the two pin clearances, and the
  repair at global route crowded it (8,672 overflowing edges after its 9,800
  buffers, at x = 325 to 375 um).
* In the flow, ``scan_en`` paths take 14 core periods
  (``constraints/cgd_top_flow.sdc``). Behind the tree the slices' clock pins
  are reached about 220 ps before the top's registers, and a slice asks 170 ps
  of setup at its ``scan_en`` pin, so the core-period budget failed by 153 ps,
  and repair spent 30,000 resizes on it. Both sign-off modes hold ``scan_en``
  by case analysis, so sign-off never times it.
* The repair at global route changes only the cells of failing paths
  (``-few_cells``). Without it, 99 ends at -31 ps took 9,824 buffers and the
  incremental route went from 135 to 460 tracks.

A taller channel, with the north memories 5 um closer to the y buffer, made it
much worse (1,834 tracks, under the y buffer's pins), and so did a 14 um pin
clearance (3,679).

Clock tree
----------

The tree builder hangs memories and hardened blocks on one macro tree. The
flow (``flow/top/cts.tcl``) takes the six memories' clock pins off the clock
net for the build. Afterwards each gets a BUFx4 beside its pin, fed from the
ungated tree net within 40 um whose arrival comes closest to the registers'
mean. The nearest leaf alone, in a first try, was up to 95 um away, clocked
the memories up to 120 ps late and left 7,067 hold misses.

The slices stay on the clock net. Their views carry their own tree as
``max_clock_tree_path`` (212 to 258 ps at SS, by input slew), which the builder
balances against the top's registers:

.. code-block:: text

   CLOCK registers: mean 482.9 ps, 162.0 to 503.3 ps, 14448 registers
   CLOCK u_slice0/clk at 246.3 ps
   CLOCK u_slice3/clk at 253.7 ps
   CLOCK u_cg.u_mem_r.u_macro/clk at 391.5 ps
   CLOCK u_cg.u_mem_x.u_macro/clk at 505.0 ps

A slice's registers are therefore clocked at about 250 + 215 = 465 ps, within
20 ps of the top's mean (the range starts with the APB clock's registers).
The memories land 91 ps early to 22 ps late, which the hold repair covers. The clock gates are copied by cluster
(the tree builder's own option, behind a layout hook): a gate that headed its own subtree was clocked
260 ps before its registers and its enable missed by 160 ps.

Detailed routing is blocked
---------------------------

The router finds no access to any pin of the two y-buffer macros and stops
at once, on run N's and run O's global routes alike, and with via-in-pin
allowed on M4 as well:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_ybuf0.u_macro/rd_out[0] (fakeram_256x128).
   534 pins have none ... 534 pins of blocks lie on no track of their layer
   (place_macro puts them on tracks), or fixed metal shuts them in.

The macro's obstruction covers its whole footprint on M1 to M4, and its pins
are M4 stubs on its long edge. Upright, as the state memories stand, a pin is
reached along M4, its preferred direction. Turned by 90 degrees (R90), the
pins lie on the south edge, where M4 would have to come in across its
direction, and a via from M5 would land on the obstruction. The pins are on
the M5 and M4 tracks (349.644 and 150.684 um for ``rd_out[0]`` of
``u_ybuf0``), so moving the macro does not help. The y buffer has to stand
upright (84 um tall), which the floorplan does not yet provide for. The top
was therefore not routed in detail, and the final stage, the GDS, the
extraction, flat timing and the whole sign-off run were not reached.

Not done or not checked
-----------------------

* Global route still exceeds the adjusted capacity by 7 tracks on 7 scattered
  edges, each by one track, all with free tracks.
* The largest clock slew at a register is 148 ps at SS by the tree builder;
  sign-off's limit at the typical corner is 60 ps. Not yet traced.
* The drop estimate on run O's placement (SS, 20% input activity, fed at the
  bump points, slices drawing nothing) is 3.39% on VDD and 3.24% on VSS,
  against the top's 2.0%. The workload's power at the typical corner, which
  sign-off uses, has not been measured, so the grid is unchanged.
* ``flow/top/final.tcl`` (fill, GDS with the slice's layout for its four
  instances, extraction) and ``make top-flat-inputs`` are written but only the
  slice's part of the latter has run (its netlist and SPEF in
  ``build/cgd_top/flat/cgd_slice``).

The strip at global route (run O), without the supply straps:

.. image:: cgd_top_channels.png

Top: first placement
====================

These runs take the top RTL through synthesis and the top's stages up to
placement, with a global route of the placed design to judge its routes. Runs
A to F came before the slice had an abstract, so their slices are a stand-in
written for trying the commands: the slice's real port list and pin order, its
floorplan's outline (105.84 x 165.24 um), M1 to M5 closed, M6 closed outside
the band, supply pins on M6, and Liberty with a fixed 290 ps setup and 300 ps
clock-to-output at SS. Nothing at or through a slice pin in those runs is a
result. Runs G and H synthesize and place with the slice's own abstract and
timing views (``build/cgd_slice``, written from its routed layout), and are
the results of this record.

Runs E to H synthesize the RTL as it stood at 22:13 (G and H: 91,584 cells,
14,458 flops, 12,768.3 um² of cells); H has 100,064 cells and 14,574 um²
placed without taps, 10.8% of them SLVT. The clock is ideal at placement.
Overflow is the global router's total over the adjusted capacity, in tracks
(run H: 211 tracks, on about 215 gcell edges). The band column counts the nets whose
M6 guides cross the middle of the inner slice; where that is under 673, the
other guides were not traced.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - hold, fast (ps)
     - overflow (tracks)
     - M6 band
   * - A: slice's placement script, memories stacked mid-strip, 30% scan budgets
     - -58.0
     - -4,107
     - -14.8
     - 71,124
     - 673 of 860
   * - B: as A, 10% scan budgets, M6 band adjustment 0.15
     - -51.0
     - -3,092
     - -14.8
     - 2,676
     - 673 of 860
   * - C: top's placement (high repair effort, routability, adjustments known)
     - 4.4
     - 0
     - -13.7
     - 1,630
     - 670 of 860
   * - D: as C, memories split north and south of the band
     - -3.7
     - -6.3
     - -14.3
     - 651
     - 673 of 860
   * - E: as D, new RTL, strip region kept off the slices
     - 26.1
     - 0
     - -13.9
     - 9
     - 671 of 860
   * - F: as E, M5 doubled, M8 and M9 2.0 um at 7.2 um
     - 28.2
     - 0
     - -13.7
     - 11
     - 671 of 860
   * - G: as F, the slice's own views, synthesis again
     - -13.8
     - -114.0
     - -14.3
     - 448
     - 658 of 860
   * - H: as G, half density in front of the state memories' pins
     - -12.8
     - -106.6
     - -9.7
     - 211
     - 657 of 860

Hold is not repaired before the clock tree, so its figure only says that the
fast corner has work to do.

Causes and fixes
----------------

**Scan budgets.** In run A the worst paths were ``scan_en`` and ``scan_in``
into ``u_slice3`` and ``scan_out[7]`` out of ``u_slice0`` (-58 ps). Those
chains pass through the top, and the slice takes 30% of the period at its own
scan pins, so 30% more at the top's ports leaves nothing for the wire across
the inner slice. The top's scan ports now take 10% of the period outside
shift mode and 3.0 ns in shift. A first synthesis also timed ``scan_en``
against both clocks, which put the APB clock's 3 ns delay onto every core
clock gate (-2.8 ns). ``scan_en`` is now timed against ``clk`` alone, and its
paths into the APB domain fall under the crossing bound.

**Band capacity.** With 25% held back on every layer and 15% more over the
inner slices, the band had 5 tracks a gcell, about 480 in all, for 673 wires
(overflow 71,124). Even 15% alone leaves 7 whole tracks of the 8 or 9 in each
0.57 um gcell, 672 at best, and overflowed by 2,676. M6 now holds back 5%
outside the strip (about 770 tracks in the band) and 25% inside it.

**The strip's M6 region.** A region adjustment that only grazes a gcell took
that gcell down to one track. The strip's region ended exactly on
``u_slice2``'s west edge, so the gcell column just inside the slice was closed
where both ``u_slice2``'s pins and ``u_slice3``'s band wires enter the strip
(all of run D's 651). The region now stops 1.2 um short of both slices:

.. code-block:: text

   before  capacity:1 usage:8  bbox = (481.6500, 57.5700) - (482.2200, 58.1400)
   after   Total  7979020  2435710  30.53%  2 / 0 / 9

**Memories in the middle.** With both memories of a column stacked across the
band's height, every bus from a station to the CG engine had to cross the
column on M6 or squeeze past its ends, under the y buffer's pins. Run D puts
one memory of each column on the core's south edge and the other 10 um below
the y buffer, so that the band's rows cross the strip on every layer.

**Repair effort.** The slice's placement script at normal effort left the
divider's remainder stages 51 ps short (26 levels of logic between
``u_cg.u_div.g_stage[1]`` and ``g_stage[2]``). High effort with a
routability-driven placement met them. The RTL still has little margin there.

**The slice's own views.** With the slice's abstract and Liberty, the worst
paths are ``scan_en`` to ``u_slice3`` and ``u_slice0`` (-13.8 ps, only timed in
the flow, where ``scan_en`` is free) and two CG paths (``u_cg.u_scale``
-11.5 ps, the divider -8.5 ps). The overflow moved to the state memories' pin
edges (448 tracks, at x = 310 and 390 um, in the band's rows). The memory has
a pin on every M4 track there, and the buses that pass the column need the
same gcells. Keeping the 10 um in front of each pin edge at half density
(run H) halved it. A run that kept cells out of 4 um there entirely, on the
stand-in, made both figures worse (-12.5 ps, 358 tracks) and was dropped.

Not done or not checked
-----------------------

* No clock tree, hold repair, detailed route or extraction. Run H still
  overflows by 216 tracks and is not ready for detailed routing.
* The slice's abstract leaves the band open on M6, as the top needs.
* The static drop, by the layout tool's analysis at SS with 20% input
  activity, fed at the bump points of the sign-off configuration, and with
  the stand-in slices drawing nothing (strip 138 to 141 mW):

  .. list-table::
     :header-rows: 1

     * - grid
       - VDD
       - VSS
       - VDD fed along every M9 strap
     * - run E: M5 0.12 um at 5.4 um, M8 and M9 1.6 um at 10.8 um
       - 6.33%
       - 5.07%
       - 3.69%
     * - M5 0.216 um in two sets at 5.4 um
       - 4.40%
       - 3.34%
       - 1.91%
     * - run F: and M8 and M9 2.0 um at 7.2 um
       - 2.78%
       - 2.39%
       -
     * - run H, the slice's abstract
       - 3.00%
       - 2.87%
       -

  Both steps had room: the lower grid was the slice's first one, and M8 and
  M9 carry nothing but the supplies. Run H is still over the top's 2.0% by
  this estimate, which is at SS and not at sign-off's typical corner, and
  without the slices' own current through the top's mesh.
* The early sign-off of run H's placed DEF, with the slice's own views,
  gives SIGNOFF PARTIAL (lock, placement, exceptions, constrained and sdc
  pass).
* ``flow/flat_timing.tcl`` was tried for its mechanics only: the slice's
  routed layout extracted by the layout tool (its SS file copied for FF) and
  this placed top with estimated wires, pre-tree. It links both levels, reads
  the four SPEF files by instance, and fails on unclocked registers and
  unconstrained endpoints (a disabled clock gate gave 24 and 87). Its slacks
  there mean nothing.

The placed top of run H:

.. image:: cgd_top_placed.png

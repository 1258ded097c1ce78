Top: clock tree, timing at global route and the slices' grid
=============================================================

Run X rebuilds the top from its floorplan with three changes, each from a
measured miss of the first routed top (``top_routed``). Timing is at SS for
setup and FF for hold, in ps.

Causes
------

* Clock tree. The project's clock check read 146.9 ps of skew at SS on the
  routed top. The memories spanned most of it: the tree stage took their clock
  pins off the net and hung each on a buffer fed from a tree net chosen by an
  estimate, which came out 40 to 100 ps off. The estimate, and the tree's own
  balance, rested on the flow's wire values, by which clock wires are about
  twice as slow as the extraction rules make them: arrivals at global route
  fitted the routed ones with a slope of 0.45.
* Global route. Its stage read the constraints before it marked the tree as
  built, so its repair and figures used ideal clocks. It reported +13.2 ps,
  and the routed layout then read -32.4 ps.
* Grid. Sign-off read 6.08% of drop on VDD once each slice drew its measured
  90.1 mW. A slice's M6 pins stop at the band, so its whole current enters
  through the straps above and below the band, and the core's M7 (0.544 um
  pairs at 10.8 um) reached them through few vias.

Changes
-------

* The memories stay on the clock net as sinks, and the clock-tree and
  global-route stages estimate wires from the kit's extraction rules.
* The global-route stage marks the tree as built before it reads the
  constraints, so that it repairs with propagated clocks.
* Over each slice, M7 pairs of 0.544 um at 1.92 um land on its M6 pins in
  place of the core's M7, which the grid generator leaves out there.
* The bumps are modelled at a 25 um pitch with 12 um pads (95 VDD and 94 VSS
  pads on this outline), in place of 40 um and 16 um.

The drop was judged first on the grid alone, with the slices at 90.1 mW and
the memories at 3 mW, by the sign-off command's method on the layout tool's
solver (our own script, not kept):

.. list-table::
   :header-rows: 1

   * - grid
     - bumps
     - drop on VDD
   * - core M7 only (as routed)
     - 40 um
     - 6.05%
   * - core M7 at 5.4 um
     - 40 um
     - 4.03%
   * - slices' M7, 0.544 um pairs at 2.56 um
     - 40 um
     - 3.33%
   * - slices' M7, 0.544 um pairs at 1.92 um
     - 40 um
     - 3.22%
   * - core M7 only
     - 20 um
     - 4.42%
   * - slices' M7 at 1.92 um
     - 30 um
     - 1.93%
   * - slices' M7 at 1.92 um (kept)
     - 25 um
     - 1.69%
   * - slices' M7 at 1.92 um
     - 20 um
     - 1.73%

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold, SS
     - hold, FF
     - cells
   * - placement
     - 41.4
     - 0
     - 11.0
     - -9.2
     - 105,280
   * - clock tree
     - 9.1
     - 0
     - 1.7
     - 0.0
     - 114,202
   * - global route (propagated clocks)
     - -12.7
     - -12.7
     - 20.8
     - 9.1
     - 122,353
   * - detailed route, extracted
     - 12.7
     - 0
     - 18.1
     - 7.1
     - 122,353
   * - ECO, two rounds
     - 15.2
     - 0
     - 22.4
     - 9.8
     - 123,666

Global route overflowed by 122 tracks on 120 edges, all with free tracks, and
the M6 band carried 591 and 597 nets over the inner slices. The router
started from 14,347 markers and ended with none after 15 iterations (2 min
23 s on 8 threads). Where the first routed top took 5,836 cells in its ECO,
this one took 1,313.

The project's checks on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, SS
     - skew 34.7 ps (limit 30), was 146.9; slices' offsets 13.5, -7.4, -0.6,
       19.0 ps (limit 20)
   * - clock tree, FF
     - skew 42.0 ps (limit 30), was 85.3; slices' offsets 23.7, 5.1, 10.6,
       28.3 ps
   * - flat timing, ``func``
     - setup +18.3, hold +23.5 (SS) and +9.7 (FF), no unclocked register or
       unconstrained end
   * - flow check, floorplan check, cells
     - pass; 368,853 cells as placed (+17.1% on 315,000), SLVT 22.3%
   * - equivalence, scan shift
     - EQUIVALENT; all 40 chains shift
   * - drop, the layout tool's own estimate at 20% activity
     - 2.51% on VDD and 2.87% on VSS

The clock check still fails at the top. The rest of the skew comes from
routing detours on a few trunk and leaf nets and from the long branches across
the channels, which arrive late at FF, where wire delay weighs more.

Sign-off of run X
-----------------

A sign-off run on run X's layout (stopped before drc, once the checks below
had run) passed gatesim (24 of 24, the routed netlist included), power
(420.8 mW at TT with the slices at 90.1 mW) and ir:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2628 s
   Percentage drop  : 1.59 %     (VDD, 11.1 mV)
   Percentage drop  : 1.75 %     (VSS, 12.3 mV)

It failed electrical: 46 pins over the slew limit at SS, worst
``load_slew16732/A`` at 489 ps against 320, most of them on the band's wires
to and from ``u_slice0`` (``u_ul.g_station[0].data[*]``,
``u_slice0/dl_data[*]``). The first routed top had 2 such pins at 322 ps. The
slices' dense M7 lay right over those M6 wires, and their coupling slowed
them. A repair of slew in the ECO stage was tried and dropped: the repair aims
well under the limit and added 11,718 cells in its first round.

Run Y: the slices' M7 cut at the band
-------------------------------------

The slices have no M6 pins in the band, so their M7 there fed nothing. It now
stops at the band's edges (440 straps cut, 3,520 vias removed), and the drop
of the grid alone moves from 1.69% to 1.71%.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold, SS
     - hold, FF
     - cells
   * - placement
     - 41.7
     - 0
     - 10.9
     - -8.6
     - 105,380
   * - clock tree
     - 10.7
     - 0
     - 18.2
     - 10.0
     - 121,341
   * - global route
     - 5.3
     - 0
     - 26.0
     - 10.1
     - 126,704
   * - detailed route, extracted
     - 14.6
     - 0
     - 26.0
     - 9.2
     - 126,704
   * - ECO, two rounds
     - 14.3
     - 0
     - 25.9
     - 9.3
     - 128,043

The router started from 13,272 markers and ended with none after 13
iterations (1 min 18 s). Global route went 3,492 tracks over the adjusted
capacity on 3,145 edges, all with free tracks, and the M6 band carried 673 and
670 nets over the inner slices. Three pins remain over the slew limit in the
final stage, worst ``u_ul.g_station[0].u_gate.u_icg/SE`` at 330 ps.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, SS
     - skew 33.3 ps (limit 30); slices' offsets within 20 ps
   * - clock tree, FF
     - skew 28.0 ps; slices' offsets within 20 ps
   * - flat timing, ``func``
     - setup +17.9, hold +24.9 (SS) and +10.1 (FF)
   * - flat timing, ``shift``
     - setup +3,414.0, hold as in ``func``
   * - flow check, floorplan check, equivalence, scan shift
     - pass
   * - cells as placed
     - 373,230 (+18.5% on 315,000), SLVT 24.7% (top 28.1%)

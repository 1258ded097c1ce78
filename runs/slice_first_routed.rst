Slice: first routed layout with the sign-off constraints
========================================================

This run takes the slice RTL through every stage with the constraints that the
early sign-off check accepts: a driving cell (BUFx4) on every input, the clock
included, and 49 fF on every output for the top's band wire. The netlist is
that of the trial synthesis, 57,318 cells and 7,847 flops.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold, slow (ps)
     - hold, fast (ps)
   * - placement, scan flops stitched
     - 35.7
     - 0
     - 27.8
     - 4.9
   * - clock tree and repair
     - 21.9
     - 0
     - 10.4
     - 10.0
   * - global route and repair
     - 21.1
     - 0
     - 12.7
     - 10.0
   * - final, extracted
     - 27.8
     - 0
     - 11.9
     - 9.0

* Outline 105.84 x 165.24 um; utilization 63% placed and 64% final, by the
  floorplan check and the layout tool's area report.
* SLVT is 20.2% of the logic cells placed and 23.9% final, under the 35% share.
* Global route: 46 gcell edges over the adjusted capacity, all with free
  tracks, the tightest at (91.2, 98.0) um, next to the pins in the band.
  Detailed route: 0 markers, ``check_wiring`` 0 faults.
* The floorplan check passes on ``7_place.def`` (63 checks).

The drop estimate is not met
----------------------------

``analyze_power_grid`` on the final layout, fed at the M6 pins, at the fast
corner (0.77 V) with the timer's default activity:

.. code-block:: text

   Total power      : 3.39e-01 W
   Average IR drop  : 1.43e-02 V
   Worstcase IR drop: 7.63e-02 V
   Percentage drop  : 9.91 %

The drop is under 0.5% outside the band and reaches 8% in its middle, as the
estimate in the specification expects. But the default activity gives
339 mW, about 19 W/mm², twelve times the plan's 1.6 W/mm²; at the plan's
density the same grid gives the estimated 0.74%. The sign-off drop uses the
workload's activity at the typical corner, which has not been run. If that
power is well above the plan, the band needs more M5 than the doubled straps,
or the top must leave part of the band for M6 straps.

Not checked here: the sign-off timing with extracted parasitics in both modes,
power from the workload, DRC and LVS by the kit's decks.

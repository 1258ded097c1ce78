Top: hold repair and the cell count
===================================

The top grew from 89,924 synthesized cells to 123,203 at its final stage in
run ``top_signoff_2``. ``flow/cell_growth.py`` sorts each stage's new cells by
the name that the stage gives them and traces scan_en through its buffers. It
found 19,942 hold buffers, the largest single cause: 13,211 added by the tree
stage, 5,361 by the global route and 1,344 by the ECO rounds. On the final
netlist, 13,028 of them sat on chains that end only at scan inputs.

The layout tool's hold repair does more than mend the ends that miss the
margin. It also pads ends that meet hold narrowly, up to 0.6% of the area a
call. At the global route that took 5,360 buffers where the repair named 202
missing ends, and at the ECO stage 1,204 buffers with no end missing. Hold
then ended at +9.3 ps at FF above the 8 ps hold uncertainty that the
constraints already give. The tool's own option ``-hold_missed_only`` leaves
the narrow ends alone, behind the layout hook ``repair_hold_of_missing_ends``.

Runs
----

All runs start from the floorplan on a copy of the build, with the slices of
``slice_signoff_2``, at 8 threads. A to D differ only in the hold repair of the
tree stage (CTS), the global route (GRT) and the ECO rounds. Figures are the
flow's own at the final stage, and the project's flat timing across the
hierarchy (``make top-flat-timing``) in func. Cells are logic cells.

.. list-table::
   :header-rows: 1

   * - run
     - hold repair
     - cells
     - setup, SS
     - hold, FF
     - flat hold, SS / FF
   * - before (``top_signoff_2``)
     - 10 ps, padding at every stage
     - 123,203
     - +13.2
     - +9.3
     - +24.9 / +10.1
   * - A
     - 3 ps, padding at every stage
     - 122,424
     - +15.6
     - +7.0
     - not run
   * - B
     - 3 ps, no padding
     - 112,168
     - +15.7
     - +3.0
     - -0.6 / +2.1
   * - C
     - 10 ps, no padding
     - 114,990
     - +8.6
     - +3.1
     - -2.9 / +4.2
   * - D, kept
     - 3 ps, padding at CTS only
     - 115,219
     - +15.4
     - +3.4
     - +10.3 / +4.1

Without padding, flat timing misses hold at SS on scan_en's paths into the
APB core's registers (``u_apb.u_core.sigma_a[9]`` at -0.59 ps in B, -2.89 ps in
C), which the flow reads at +7.1 ps and +6.8 ps:

.. code-block:: text

   min_delay/hold group clk
   u_apb.u_core.sigma_a[9]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  494.84  494.25   -0.59 (VIOLATED)
   u_apb.u_core.sigma_a[13]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  494.83  494.29   -0.55 (VIOLATED)

The port budgets count from the mean clock arrival at the registers. In flat
timing that mean takes in the slices' 31,436 registers, so the budgets move
against the top's own registers, and a larger margin in the flow does not
follow them (C). Padding at the tree stage keeps those paths clear, and the
global route and the ECO rounds then mend missing ends only (D). The stage
classes of D:

.. code-block:: text

   GROWTH 8_cts 115060 +14529 synthesized=-732 clock_tree=+1432 hold_repair=+11779 slew,_length_and_fan-out_repair=-10 setup_repair=+2055 scan-enable_tree=+5
   GROWTH 9_global_route 115206 +146 hold_repair=+146
   GROWTH 10_eco 115219 +13 hold_repair=+6 ECO_rounds=+7

D cuts the top by 7,984 cells (6.5%). Its routed clock tree reads 36.8 ps of
skew at SS and 27.4 ps at FF in ``make top-clock-check`` (B: 31.4 and 27.3 ps;
before: 33.3 and 28.0 ps), so the tree's routed skew moves with the routing
and none of these runs meets 30 ps at SS.

The cells check now holds the count to the corrected plan of the
specification's "Cell counts" section, 365,000 cells within 5%. It was seen to
fail against the requirements' figure (``--plan 315000``: ``FAIL cells as
placed in 4 slices and the top: 362204, +15.0% against the plan of 315000``).

Not run on A to D: the sign-off command, equivalence and the scan shift; D's
figures are taken again by the clean sign-off run.

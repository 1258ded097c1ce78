Slice: clocks after the tree were timed as ideal
================================================

The first run of the real slice (57,318 cells from synthesis) went to detailed
routing. Placement met the clock at the slow corner with scan flops, 5% OCV
and 21 ps of uncertainty, and so did the stage after the tree. Global routing
then read better than the tree, which a routed design does not do.

Cause
-----

Each stage reads its database and the constraints again. The stages after the
tree read the constraints without ``clock_tree_built``, so the clocks were
ideal there and the port budgets counted from the clock source. The repair at
global route, hold included, worked on those ideal clocks.

Fix
---

The stages after the tree set ``clock_tree_built`` before the constraints are
read, and the clocks are then propagated (``flow/load.tcl``). A second fault
showed in the drop analysis of the same run: the scan flops, made anew after
the grid, had no supply connections (``PSM-9092``, 7,847 instances). Every stage
now runs ``global_connect`` before it saves.

.. list-table:: slow corner setup and fast corner hold, ps
   :header-rows: 1

   * - stage
     - before: setup WNS
     - before: hold
     - after: setup WNS
     - after: hold
   * - placement
     - 47.0
     - 7.7
     - 47.0
     - 7.7
   * - clock tree
     - 22.9
     - 10.0
     - 22.9
     - 10.0
   * - global route
     - 37.8 (ideal clocks)
     - 14.7 (ideal clocks)
     - 19.1
     - 10.1
   * - final, extracted
     -
     -
     - 24.7
     - 9.6

The lines are from ``build/cgd_slice/*.log`` (``FIGURES``). The second column
pair is the same netlist with the fix. Detailed routing was clean in both (0
markers, 10 s).

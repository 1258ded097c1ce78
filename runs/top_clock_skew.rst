Top: clock skew against the 30 ps target
========================================

The project's clock check (``make top-clock-check``) reads the top's routed
tree with extracted wires. Since run Y of ``top_tree_and_grid`` it gives
33.3 ps of skew on ``clk`` at SS and 28.0 ps at FF, against the plan's 30 ps.
Every slice's registers lie within 20 ps of the top's at both corners, and
setup and hold pass at sign-off, so the miss costs no slack.

.. code-block:: text

   CLOCK level=top clock=clk corner=slow sinks=14345 insertion_min_ps=431.4
         insertion_max_ps=464.7 insertion_mean_ps=443.4 skew_ps=33.3 limit_ps=30.0 FAIL
   SINK ... side=late rank=1 pin=u_cg.u_div.g_stage[5].diff_q[6]$_DFF_P_/CLK insertion_ps=464.7
   SINK ... side=early rank=1 pin=u_cg.u_scale.m2_coarse[7][13]$_DFF_P_/CLK insertion_ps=431.4

The latest registers are the divider's pipeline stages and the earliest the
scaler's, both in the CG engine. The tree stage reports a tree of 19.8 ps
before routing and a reserve of 26.1 ps for what routing may add; the routed
tree reads 13.5 ps more than the tree stage's figure.

Attempts
--------

All three start from the layout of run Y, with the slew repair of the ECO
stage in place (commit 4f90220). The first is in ``top_tree_and_grid``; the
other two were run on scratch copies and are not kept in the flow.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - skew at SS
     - outcome
   * - run X/Y (``top_tree_and_grid``)
     - memories kept on the clock net, wires estimated from the extraction
       rules
     - 146.9 to 33.3 ps
     - kept
   * - tree repair on the routed top
     - the layout tool's repair of a standing tree, skew limit 25 ps, judged by
       skew, before the ECO rounds
     - 33.3 ps
     - by its own measure, which counts the clock gates too, the tree went
       from 51.4 to 60.0 ps and setup to -1.2 ps; the round was undone
   * - tighter tree
     - the tree built with a skew limit of 20 ps, then 12 ps, and no skew
       spent on data paths
     - 33.3 ps
     - the builder returned the same tree (19.8 ps, 42,733 um of wire) and
       called it within both limits; the layout came out identical

The miss stays in ``signoff/pending`` as ``top_clock_tree`` with its figure.
What is left to try is a change of the tree's structure: the divider's
registers given a leaf level of their own, or their clock gate cloned closer
to them, so that their branch is no longer the deepest.

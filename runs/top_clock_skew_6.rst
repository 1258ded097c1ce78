Top clock tree balanced for its sinks alone
===========================================

Release 1.1's top read a clock skew of 53.5 ps at SS and 46.4 ps at FF in
``make top-clock-check`` (run ``signoff_release_1_1``), against release 1.0's
36.8 and 27.4 ps. Run ``top_clock_skew_5`` traced the late end to one leaf
81 um from its branch buffer; bounding the tree's wires mended that leaf but
cost setup.

Cause
-----

The tree stage's log of the release layout says why bounds and lower limits
changed little: the builder balances the tree with an eye on the data paths and
holds skew there on purpose. It reported a tree skew of 28.6 ps, kept 52 ps
back for what cells, legalization and routing may add to such a tree, and
noted that this takes up the 30 ps limit. Its own help offers a tree balanced
for the sinks alone, which ignores the data paths.

Runs
----

Each run started from the release flow (commit a798e6e) with the release 1.1
slice, at 8 threads, and was measured by ``make top-clock-check`` (extracted
wires, registers' mean of early and late arrival) and the flow's own final
timing (``make top-flow-check``).

.. list-table::
   :header-rows: 1

   * - change
     - skew SS / FF (ps)
     - flow setup / hold after the final stage (ps)
   * - none (release 1.1)
     - 53.5 / 46.4
     - +16.8 / +3.2
   * - the layout tool's tree repair on the routed top, judged by slack
     - 40.8 / 42.1
     - +15.7 / +3.0
   * - the same, judged by skew alone
     - the tool's own figure 72.6 to 66.2; its second round taken back
     - +14.7 / +3.2
   * - tree wires at most 80 um, setup margin 20 ps behind the tree
     - 38.9 / 36.0
     - -3.6 / +3.7
   * - tree for the sinks alone, skew limit 20 ps
     - 39.3 / 29.1
     - +9.7 / +3.1
   * - tree for the sinks alone
     - 36.6 / 30.7
     - -3.6 / +3.1
   * - tree for the sinks alone, ECO rounds kept only if they lose no slack
     - 36.6 / 30.7
     - +10.0 / +3.1

The repair of the routed tree evened out the gate's far leaf only in part and
moved the early end; the tree built for the sinks alone gave the smallest skew.
With it, every slice's registers lie within 11.8 ps of the top's (limit 20 ps).

The ECO rounds
--------------

With the new tree the routed top came out 3.6 ps short, on a path from
``u_cg.u_scale.m1_shift[3][2]`` to ``u_cg.u_scale.m2_coarse[7][8]``. The ECO
stage's first round had left it at +9.7 ps; its second round found nothing to
repair (no cell added or resized), yet ending its incremental global route moved
some 5,900 nets off congested edges, and the detailed router rerouted 3,400 of
them. Each round is now a trial: it is kept unless it leaves a setup or hold
miss that is new or deeper than before, and is otherwise taken back with its
wiring and parasitics. Here the second round was taken back, and the flow's
final timing reads +10.0 ps setup and +3.1 ps hold at FF.

Leaving the wires alone when a round changed no cell was tried first; the
incremental global route had by then already taken wires off, and the final
stage found 5,904 wiring faults and hold at -29.7 ps. The trial takes those
back too.

Result
------

The tree is built for its sinks alone and the ECO rounds are trials (commit
following this record). The skew at SS, 36.6 ps, is no worse than release
1.0's 36.8 ps; at FF, 30.7 ps, it is 3.3 ps worse than release 1.0's 27.4 ps,
and both are over the project's 30 ps limit of ``make top-clock-check``, which
stays open in ``signoff/pending``. The sign-off figures of the new tree are in
the release run's record.

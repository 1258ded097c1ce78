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

Hold at the slices' outputs
---------------------------

The clean sign-off of this tree (first top step of run
``signoff_release_1_1_rc2``, commit 2c7a994) failed ``slack``: hold at FF
-0.4 ps on two ends, from ``u_slice2/ul_data[328]`` into
``u_ul.g_station[2].data[328]``. The routed layout's own extraction read that
path at +7.95 ps. Stage by stage the sign-off's clock delays at FF came out
about 7% longer, and the capture clock runs 157 ps through the station's clock
gate and four levels that the launch at the slice's pin does not share; the
launch is the slice's timing view, whose clock-to-output both read alike
(159.4 ps). The ECO rounds had padded only the ends under 3 ps. Two fixes
were timed with the sign-off's ``slack`` alone on the project's build:

.. list-table::
   :header-rows: 1

   * - ECO hold repair
     - cells added
     - skew SS / FF (ps)
     - flow setup / hold (ps)
     - sign-off setup / hold (ps)
   * - every end under 3 ps (as before)
     - 17
     - 36.6 / 30.7
     - +10.0 / +3.1
     - +16.5 / -0.4 (two ends)
   * - every end under 10 ps
     - 600
     - 38.2 / 31.8
     - +7.8 / +8.4
     - +14.9 / +5.3
   * - every end under 3 ps, with 15 ps of hold uncertainty (the
       constraints' 8 ps and 7 ps more) at the 1,543 register clock pins
       behind the slices' outputs
     - 56
     - 36.5 / 30.7
     - +9.7 / +3.1
     - +16.4 / +1.0

Padding every end rerouted enough to move the clock wires of the late
``u_rx_in`` leaf (skew 38.2 ps); the repair aimed at the ends behind the
slices closed the miss and left the tree as it was. The third row is the
flow of release 1.1.

Result
------

The tree is built for its sinks alone, the ECO rounds are trials, and the
registers behind the slices are repaired with the larger hold uncertainty
(commits 2c7a994 and 724abc7). The skew at SS, 36.5 ps, is no worse than
release 1.0's 36.8 ps; at FF, 30.7 ps, it is 3.3 ps worse than release 1.0's
27.4 ps, and both are over the project's 30 ps limit of
``make top-clock-check``, which stays open in ``signoff/pending``. The
sign-off figures are in run ``signoff_release_1_1_rc2``.

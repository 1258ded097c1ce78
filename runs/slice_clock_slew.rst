Slice clock tree and power (release 1.2)
========================================

Run ``signoff_release_1_2`` left the slice's power at TT at 90.124 mW, above
release 1.1's 89.999 mW, with a clock tree of 353 cells against 317. This run
read the sign-off's power of that slice by cell class (``signoff run
signoff/cgd_slice.toml --only power`` on the release's own layout, which read
90.124 mW again) and tried three settings of the slice's tree builder, each a
whole layout from the same placement (the stages before the tree unchanged),
with ``signoff run --only power,slack,clocks`` on the two that kept their
cells near the plan, and the top on the views of the best one.

Power by cell class
-------------------

Instances only, at TT on the workload, from the sign-off's ``instances.tsv``
(the register files and the 12 mW that the sign-off adds for their
``macro_mw`` are the same in every column):

.. list-table::
   :header-rows: 1

   * - cells (mW)
     - release 1.2
     - trial b
   * - clock tree
     - 5.439 (353 cells)
     - 4.695 (272 cells)
   * - flops
     - 13.836
     - 13.892
   * - logic, repair, port buffers, hold and tie cells
     - 12.274
     - 12.464
   * - register files (instances)
     - 46.575
     - 46.573
   * - all instances
     - 78.124
     - 77.624

Half of the tree's power is its leaves' switching into 7,859 clock pins, which
no tree changes; the rest is the tree cells' own. The builder's own slew aim
gave leaves of about 25 registers (316 leaves).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - tree cells (leaves)
     - builder's latency, skew, slew at a register (ps)
     - cells as placed
     - power at TT (mW)
     - setup / hold at FF, sign-off (ps)
   * - release 1.2 (the builder's own aim)
     - 353 (316)
     - 219.1 to 230.5, 11.4, 38.1
     - 59,549
     - 90.124
     - +29.7 / +6.2
   * - a: ``-sink_clustering_size 40``
     - 351 (314)
     - 214.1 to 224.8, 10.7, 39.3
     - 60,064, over the plan
     - not read
     - not read
   * - b: ``-max_slew 48``
     - 272 (243)
     - 207.2 to 214.9, 7.7, 47.9
     - 59,682
     - 89.624
     - +24.6 / +6.3
   * - c: ``-sink_clustering_size 48 -max_slew 52``
     - 309 (260: 201 BUFx8, 91 BUFx12)
     - 198.1 to 213.1, 14.9, 50.6
     - 59,805, over the plan
     - 89.532
     - +29.4 / +4.7

The cluster size alone changed nothing: the leaves were bounded by the slew
aim. Trial b's sign-off read 36.0 ps of clock slew at TT (limit 60 ps), 13.3
ps of skew and all its clock checks passing. Its flops took 0.056 mW more for
the slower edges and its setup repair 0.2 mW more, against 0.74 mW less in the
tree. Trial c saved 0.09 mW more but placed 55 cells over the plan's 59,750 and
left hold at FF 4.2 ps below release 1.1's +8.9 ps.

The top on trial b's views
--------------------------

Trial b's tree reaches the slice's registers 13 ps sooner (the builder's 207 to
215 ps against 219 to 231 ps), and the slice's timing views carry that into
every arc at its pins. The top, synthesized and laid out on those views from
the same RTL and scripts, came out as a different design:

.. list-table::
   :header-rows: 1

   * - top
     - on release 1.2's slice views
     - on trial b's slice views
   * - synthesized cells
     - 90,881
     - 90,538
   * - setup after placement (layout, ps)
     - -43.9
     - -135.0
   * - setup before the ECO rounds (layout, ps)
     - +11.4
     - -98.8
   * - clock skew SS / FF (project's check, ps)
     - 29.3 / 25.3
     - 38.5 / 37.3, over the 30 ps limit
   * - slices' mean arrival against the top's, worst (ps)
     - -16.6 (u_slice3, SS)
     - +25.1 (u_slice0, FF), over the 20 ps limit

The top's tree is built for the slices' insertion delay from their views, and
its step for the outer slices (specification, "Clock trees") was set on the
old one: on the new views the outer slices' registers came up to 25 ps after
the top's mean. The worst setup path, in the divider, ran from a register
reached at 418 ps to one at 357 ps. Closing the top on a new slice tree would
need that step set again over several routed runs, which this release does not
do. The slice keeps the libraries' slew aim (commit reverting the aim), and its
power at TT stays 0.125 mW above release 1.1's.

Two of the top's earlier trials in this run were timed on release 1.2's slice
views by mistake: ``make top-final`` did not rebuild the slice's views when
only the slice's layout had changed. The top's stages now depend on the view
files themselves.

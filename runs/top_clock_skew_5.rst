Top clock tree with the release 1.1 slices
==========================================

The clean sign-off of release 1.1 (commit be55e9c, run
``signoff_release_1_1``) rebuilt the top around the new slices. The top's synthesis follows the
slices' timing views, so its netlist and placement moved a little, and
``make top-clock-check`` read a skew of 53.5 ps at SS and 46.4 ps at FF
(36.8 and 27.4 ps in release 1.0), every slice within 20 ps of the top's
registers. Sign-off itself passed slack on that top (+27.4 ps setup at SS,
+1.1 ps hold at FF).

Cause
-----

With every sink's arrival dumped from the check (SS, extracted wires), the
arrivals lie between 370 and 410 ps but for 15 registers at 425 ps:
``u_sched.ysmp_data[84..94]`` and others on the leaf ``clkbuf_leaf_6__017341_``
behind the y-sample gate ``u_sched.u_ysmp_gate``. That leaf stands at (319.4,
107.7 um), next to its registers, but its branch buffer
``clkbuf_2_0__f__017341_`` stands at (239.5, 106.1 um), with the gate's other
leaves: 81 um of wire between them. The tree builder balanced the tree to
28.6 ps on its wire estimates and warned that routing may add 27.8 ps; the
routed wire added about 30 ps on that leaf alone. At the early end,
``u_dl.g_station[3]``'s registers lie at 372.6 ps.

Runs
----

Each run rebuilt the top from its tree stage on the same placement (commit
728e587), at 8 threads, and was measured by ``make top-clock-check``.

.. list-table::
   :header-rows: 1

   * - tree setting
     - skew SS / FF (ps)
     - slices' offset, worst (ps)
     - setup after the final stage (flow)
   * - as before
     - 53.5 / 46.4
     - 16.8 (FF)
     - +16.8 ps
   * - non-default rule on every level
     - 53.5 / 46.4 (the same tree)
     - 
     - +16.8 ps
   * - skew limit 15 ps
     - 53.5 / 46.4 (the same tree)
     - 
     - +16.8 ps
   * - tree wires at most 40 um
     - stopped at the tree stage: latency 416 to 660 ps, setup -165 ps
     - 
     - 
   * - tree wires at most 60 um
     - 36.0 / 38.7
     - 25.5 at FF (``u_slice3``), over 20
     - +12.2 ps
   * - tree wires at most 70 um
     - 32.3 / 26.2
     - 16.4
     - -18.9 ps
   * - tree wires at most 80 um
     - 34.0 / 32.8
     - 15.6
     - -2.5 ps; flat timing +7.9 ps

The rule and the skew limit left the builder's tree unchanged. Bounding the
tree's wires at 80 um, just under the 81 um branch that caused the miss,
breaks that branch and leaves the rest of the tree nearly as it was; shorter
bounds rebuilt more of the tree and cost setup or the offset of a slice.

The 80 um bound was committed (51271ff) and then taken back (84d9c99): its
flow kept one path, ``u_cg.u_scale.m0_value[338]`` to
``u_cg.u_scale.m1_high[12][34]``, 2.5 ps short after the final stage (35 ps
of clock skew against it and a hold buffer at its end), and the project's
top flow check, which CI runs, fails on that. The top's ECO rounds, given a
larger area budget and then also leave to close reachable ends, left it 2.0
and 1.0 ps short. Flat timing on the extracted layout read +7.9 ps, so
sign-off would likely have passed, but a flow whose own check fails does not
land. Release 1.1 keeps the tree of the clean run on be55e9c: 53.5 ps at SS
and 46.4 ps at FF, every slice within 20 ps of the top's registers, and
sign-off slack +27.4 ps setup and +1.1 ps hold at the top. The row
``top_clock_tree`` in ``signoff/pending`` gives these figures; the skew is
worse than release 1.0's 36.8 and 27.4 ps.

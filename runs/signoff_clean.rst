Sign-off from a clean clone (run ``signoff_clean``)
===================================================

One ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit
552d8ae, with an empty build folder, rebuilt every level from its RTL, the ECO
included, and ran the sign-off command on all four configurations and the
project's own checks. It started at 16:53 and ended at 18:48 (114
minutes), on 15 cores with at most 39 GB in use on the machine (CI ran beside
it from its 8th to its 54th minute). The layouts ran in order at 8 threads, the two
slice runs side by side at ``-j 8``, then the two top runs one after another
at ``-j 8`` while the project's checks ran beside them.

.. code-block:: text

   SIGNOFF PASS cgd_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgd_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cgd_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cgd_top_eco (not signed off): 28 passed; open: drc; not applicable: lock, antenna, rebuilt, faults, record

``lock`` has nothing to compare in a clone that stands alone; ``signoff lock``
in the project's own checkout passes (``LOCK PASS``). ``record`` wrote each
run's figures to ``runs/signoff.csv``, which is committed from this run.

Steps
-----

.. list-table::
   :header-rows: 1

   * - group
     - step
     - result
     - time
   * - layouts
     - slice, slice views, top, ECO, ECO views, top around the ECO slice
     - pass
     - 125, 30, 445, 65, 22, 103 s
   * - slice runs
     - ``slice-signoff``, ``eco-signoff``
     - PASS, PASS
     - 959, 981 s
   * - top runs
     - ``top-signoff``, ``top-eco-signoff``
     - OPEN, OPEN
     - 2,701, 2,379 s
   * - project's checks
     - flow, floorplan, equivalence, scan shift and gate-level checks of every
       level, the slice's clock tree, flat timing of both hierarchies, cells,
       the ECO's frozen check
     - pass
     - 5 to 65 s each
   * - project's checks
     - ``top-clock-check``
     - FAIL, listed
     - 30 s
   * - project's checks
     - ``slice-power-drop``, ``eco-power-drop``
     - FAIL, listed
     - 22, 23 s

Before and after
----------------

Each class of closure work, from the last whole runs before it
(``slice_signoff_2`` again on 3da2211, ``slice_eco``, ``top_signoff_2``,
``top_eco``) to this run.

.. list-table::
   :header-rows: 1

   * - class
     - before
     - after
     - run
   * - slice's gate-level run, power, drop
     - OPEN: gatesim 6 of 12, power and ir not run, at both slices
     - PASS: gatesim 12 of 12, power 89.98 mW, drop 0.757% / 0.785% (ECO
       90.22 mW, 0.761% / 0.787%)
     - ``slice_gatesim_race``; the bench drives its pins after the edge
   * - slice drop on the routed database
     - 0.742% on a copy with 25 flops unscanned, ECO not measured
     - sign-off 0.785% on each database; the layout tool's own reading 1.90%,
       listed
     - ``slice_power_drop``
   * - drc at the register files' pins, tops
     - 32 + 100 markers, ``tool:`` rows; slice drc reached 3 of 6 register
       files
     - the same markers with the register file as a black box at the top;
       slice drc reached all 6 and the markers' spot, ``tool:`` rows kept
     - ``drc_cover``
   * - top clock skew, SS / FF
     - 33.3 / 28.0 ps
     - 36.8 / 27.4 ps; fourth attempt 34.4 / 29.0 ps, best seen 31.4 ps
     - ``top_clock_skew_4``, ``top_hold_repair``
   * - cells as placed
     - 373,239 (+18.5% on 315,000)
     - 365,255 (+16.0%); corrected plan 365,000, met within 0.1%
     - ``top_hold_repair``
   * - levels at the tops
     - open while the slices were
     - pass
     - this run

The top's own figures moved with the hold repair: setup +22.0 to +20.9 ps,
hold at FF +9.2 to +1.1 ps (into ``u_cg.u_mem_r``'s write data), drop
unchanged at 1.710% / 1.868%, power 421.3 to 420.8 mW.

A few report lines
------------------

.. code-block:: text

   PASS  gatesim      12 of 12 items passed, 854 s
   PASS  ir           2 of 2 items passed, 944 s
   [drop/VSS] 0.78457 % (at most 1), 5.49 mV at clkbuf_leaf_94_clk (11.016, 66.42)
   hold/func/FF 0.001114 ns (at least 0), u_cg.r0_word[137]$_DFF_P_/QN to u_cg.u_mem_r.u_macro/wd_in[137]
   PASS  levels       1 of 1 items passed, 0 s
   CLOCK level=top clock=clk corner=slow sinks=14345 insertion_min_ps=427.9 insertion_max_ps=464.7 insertion_mean_ps=440.6 skew_ps=36.8 limit_ps=30.0 FAIL
   FLAT func setup_wns_ps 18.3 setup_tns_ps 0.0 hold_slow_ps 10.3 hold_fast_ps 4.1 unclocked 0 unconstrained 0
   FLAT shift setup_wns_ps 3416.3 setup_tns_ps 0.0 hold_slow_ps 10.3 hold_fast_ps 4.1 unclocked 0 unconstrained 0
   POWER DROP FAILED: over 1.0% on VDD 1.8950% VSS 1.5839%

Not run here: the hand-off views (run ``handoff``), a DRC or LVS of the views
themselves, and any run with another seed than the sign-off's default draw.

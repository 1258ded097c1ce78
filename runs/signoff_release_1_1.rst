Sign-off of release 1.1 from a clean clone (run ``signoff_release_1_1``)
========================================================================

One ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit
be55e9c, with an empty build folder, an empty HOME and the locked limits
beside the clone, rebuilt every level from its RTL, the ECO included, and ran
the sign-off command on all four configurations and the project's own
checks. It started at 23:51:57 on 2026-12-24, on 15 cores.

The steps ran as ``make signoff`` orders them until the second top run. At
01:04:58 ``top-eco-signoff`` started; at 01:07 a later commit (51271ff, a
change to the top's clock tree, run ``top_clock_skew_5``) was tried in a clone
of its own, and this run's ``top-eco-signoff`` was stopped by hand to free the
machine. When that commit was taken back, ``make top-eco-signoff
SIGNOFF_RECORD=--record`` ran again alone in the same clone from 01:44:36, on
the same layouts: every layout step's signature matched, and nothing was
rebuilt. Every other step ran once.

.. code-block:: text

   SIGNOFF PASS cgd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgd_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cgd_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cgd_top_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

``lock`` passes at every level: the project's copies equal the locked limits
beside the clone. ``record`` wrote each run's figures to
``runs/signoff.csv``, which is committed from this run.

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
     - 115, 26, 376, 58, 19, 94 s
   * - slice runs
     - ``slice-signoff``, ``eco-signoff``
     - PASS, PASS
     - 859, 889 s
   * - top runs
     - ``top-signoff``, ``top-eco-signoff``
     - OPEN, OPEN
     - 2,804, 2,378 (run alone) s
   * - project's checks
     - flow, floorplan, equivalence, scan shift and gate-level checks of every
       level, the slice's clock tree, flat timing of both hierarchies, cells,
       the ECO's frozen check, the slices' power and drop by the layout tool
     - pass
     - 4 to 61 s each
   * - project's checks
     - ``top-clock-check``
     - FAIL, listed
     - 25 s

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is run ``signoff_clean`` (commit 552d8ae). Sign-off's figures
unless the row says otherwise; drop in % of 0.70 V at TT, VDD / VSS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - slice drop, sign-off
     - 0.757 / 0.785
     - 0.544 / 0.457
   * - slice drop, layout tool, every instance pin
     - 1.895 / 1.584 (FAIL)
     - 0.605 / 0.518
   * - ECO slice drop, sign-off / layout tool (VDD)
     - 0.761 / 1.896
     - 0.544 / 0.605
   * - top drop, sign-off
     - 1.710 / 1.868
     - 1.550 / 1.699
   * - top around the ECO slice, drop
     - 1.710 / 1.868
     - 1.550 / 1.699
   * - sum, slice by sign-off
     - 2.47 / 2.65
     - 2.09 / 2.16
   * - sum, slice by the layout tool
     - 3.61 / 3.45
     - 2.16 / 2.22
   * - slice setup SS / hold FF
     - +26.1 / +9.1 ps
     - +26.5 / +8.9 ps
   * - ECO slice setup / hold
     - +12.4 / +9.1 ps
     - +26.3 / +8.7 ps
   * - top setup / hold
     - +20.9 / +1.1 ps
     - +27.4 / +1.1 ps (into ``u_cg.u_mem_diag``'s write data)
   * - top around the ECO slice, setup / hold
     - +21.2 / +1.1 ps
     - +27.4 / +1.1 ps
   * - flat timing, frozen, ``func``: setup SS / hold SS / hold FF
     - +18.3 / +10.3 / +4.1 ps
     - +22.7 / +15.8 / +3.8 ps
   * - flat timing, frozen, ``shift``: setup SS
     - +3,416.3 ps
     - +3,482.5 ps
   * - flat timing, ECO, ``func``
     - +9.5 / +10.8 / +4.1 ps
     - +22.7 / +15.8 / +3.8 ps
   * - top clock skew SS / FF (project's check)
     - 36.8 / 27.4 ps
     - 53.5 / 46.4 ps, worse (run ``top_clock_skew_5``)
   * - slices' registers against the top's, worst offset
     - within 20 ps
     - 16.8 ps (u_slice0, FF)
   * - cells as placed, all levels
     - 365,255 (slice 62,509, top 115,219)
     - 363,794 (slice 62,571, top 113,510)
   * - SLVT share
     - 25.2% (slice 23.0%, top 30.0%)
     - 25.2% (slice 23.6%, top 28.8%)
   * - slice utilization routed (ECO)
     - 64.3% (64.7%)
     - 64.3% (64.8%)
   * - die areas, slice / top
     - 17,489 / 118,958 um²
     - 17,489 / 118,958 um²
   * - M6 band over the inner slices
     - 673 / 671 nets on 860 tracks
     - 673 / 671 nets on 860 free tracks of 900
   * - power at TT, slice / ECO slice / top
     - 89.98 / 90.22 / 420.8 mW
     - 90.0 / 90.27 / 420.7 mW
   * - drc markers at the tops (``tool:`` rows)
     - 32 M4.S.2 and 100 M4.W.3 at one register file in ``u_slice1``
     - 48 M4.S.2 and 126 M4.W.3 at five register files' pin edges and at the far edge of ``u_herm_ram.g_macro[2]``, in ``u_slice1`` to ``u_slice3`` (the deck's windows are drawn anew)

The top's hold at FF stays +1.1 ps, now into ``u_cg.u_mem_diag``'s write
data. The top's clock tree came out worse around the new netlist; the cause
and the attempts are in run ``top_clock_skew_5``.

A few report lines
------------------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 809 s
   [drop/VDD] 0.54414 % (at most 1), 3.81 mV at clkbuf_leaf_77_clk (11.016, 32.67)
   [drop/VSS] 0.45729 % (at most 1), 3.2 mV at clkbuf_leaf_94_clk (11.016, 66.42)
   [cgd_top drop/VDD] 1.5501 % (at most 2), 10.9 mV at u_slice2 (529.848, 84.828)
   [cgd_top drop/VSS] 1.6994 % (at most 2), 11.9 mV at u_slice1 (171.72, 84.444)
   POWER DROP PASSED: total 90.112 mW, VDD 0.6053% and VSS 0.5176% within 1.0%
   CLOCK level=top clock=clk corner=slow sinks=14345 insertion_min_ps=372.6 insertion_max_ps=426.1 insertion_mean_ps=393.5 skew_ps=53.5 limit_ps=30.0 FAIL
   FLAT func setup_wns_ps 22.7 setup_tns_ps 0.0 hold_slow_ps 15.8 hold_fast_ps 3.8 unclocked 0 unconstrained 0
   pass  cells as placed in 4 slices and the top: 363794, -0.3% against the plan of 365000 (within 5%)

drc at the register files, slices
---------------------------------

Both tops are OPEN on the ``tool:`` rows of drc alone (``signoff/pending``):
48 ``M4.S.2`` and 126 ``M4.W.3`` markers at register files inside the slices,
where the top's sign-off does not draw the black box's pins. As in run
``drc_cover``, the slice's own drc was run with other draws on the release 1.1
slice in the project's build, whose slice DEF equals this run's to the byte
(``signoff run signoff/cgd_slice.toml --only drc --seed N``, seeds 2 to 6,
each passing), and ``flow/drc_window_cover.py`` measured the pin edges that
the windows reached, with this run's default draw:

.. list-table:: Pin edge covered, um of 33.6, over the default draw and seeds 2 to 6
   :header-rows: 1

   * - macro
     - covered
   * - ``u_fwd_ram.g_macro[0]``
     - 15.4
   * - ``u_fwd_ram.g_macro[1]``
     - 25.1
   * - ``u_fwd_ram.g_macro[2]``
     - 25.1
   * - ``u_herm_ram.g_macro[0]``
     - 25.5
   * - ``u_herm_ram.g_macro[1]``
     - 33.6
   * - ``u_herm_ram.g_macro[2]``
     - 33.6

The draws reach the same windows as on the release 1.0 slice. Whether a window
reached the far edge of ``u_herm_ram.g_macro[2]``, where 36 of the markers
stand, was not measured.

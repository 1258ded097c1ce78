Sign-off of release 1.1 from a clean clone (run ``signoff_release_1_1_rc3``)
============================================================================

Release 1.1's second candidate (run ``signoff_release_1_1_rc2``, commit
724abc7) left the top's clock skew at 36.5 ps at SS and 30.7 ps at FF, over
the 30 ps limit. This run signs off the third: the top's ECO stage balances the
routed clock tree by giving late leaf buffers the faster flavour of the same
cell (run ``top_clock_skew_7``). Nothing else changed; the slices' inputs are
those of the second candidate.

How it ran
----------

1. ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit
   5e1f042, with an empty build folder, an empty HOME and the locked limits
   beside the clone, from 09:30:07 to 11:24:31 on 2026-12-25 (6,863 s of
   steps), on 15 cores. It rebuilt every level from its RTL, the ECO included,
   ran the two slice runs side by side and the two top runs one after the
   other beside the project's checks, in one go. A CI run of commit a87e642
   ran beside it at a lower priority.
2. Every step passed: both slice runs SIGNOFF PASS, both top runs SIGNOFF
   OPEN on the ``drc`` tool row alone, and every project check, the top's
   clock check among them.
3. ``make handoff`` then ran in the same clone (run ``handoff``).

.. code-block:: text

   SIGNOFF PASS cgd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgd_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cgd_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cgd_top_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record
   SIGNOFF STEPS PASSED

``lock`` passes at every level. ``record`` wrote each run's figures to
``runs/signoff.csv``, which is committed from this clone.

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
     - 108, 24, 394, 48, 17, 95 s
   * - slice runs, side by side
     - ``slice-signoff``, ``eco-signoff``
     - PASS, PASS
     - 927, 960 s
   * - top runs, one after the other
     - ``top-signoff``, ``top-eco-signoff``
     - OPEN, OPEN (drc tool row)
     - 2,514, 2,703 s
   * - project's checks, beside the top runs
     - flow, floorplan, equivalence, scan-shift, gate-level and clock-tree
       checks of the slice; flow, floorplan, equivalence, scan-shift and
       clock-tree checks and flat timing of the top; cells and SLVT share;
       the ECO's frozen, equivalence, scan-shift and gate-level checks; the
       top around the ECO slice's equivalence, scan shift and flat timing;
       the slices' power and drop by the layout tool
     - pass
     - 4 to 66 s each

The layouts came out the same to the byte as in the project's build and in
the CI clone of commit a87e642 (final DEFs of the slice, the ECO, the top and
the top around the ECO slice).

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is run ``signoff_clean`` (commit 552d8ae); the second candidate
of release 1.1 is run ``signoff_release_1_1_rc2`` (commit 724abc7). Sign-off's
figures unless the row says otherwise; drop in % of 0.70 V at TT, VDD / VSS.
The slices of this run equal the second candidate's, figure for figure.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - second candidate
     - release 1.1
   * - slice drop, sign-off
     - 0.757 / 0.785
     - 0.544 / 0.457
     - 0.544 / 0.457
   * - slice drop, layout tool, every instance pin
     - 1.895 / 1.584 (FAIL)
     - 0.605 / 0.518
     - 0.605 / 0.518
   * - top drop, sign-off (both tops)
     - 1.710 / 1.868
     - 1.550 / 1.699
     - 1.550 / 1.699
   * - sum, slice by sign-off; by the layout tool
     - 2.47 / 2.65; 3.61 / 3.45
     - 2.09 / 2.16; 2.16 / 2.22
     - 2.09 / 2.16; 2.16 / 2.22
   * - slice setup SS / hold FF
     - +26.1 / +9.1 ps
     - +26.5 / +8.9 ps
     - +26.5 / +8.9 ps
   * - ECO slice setup / hold
     - +12.4 / +9.1 ps
     - +26.3 / +8.7 ps
     - +26.3 / +8.7 ps
   * - top setup / hold
     - +20.9 / +1.1 ps
     - +16.4 / +1.0 ps
     - +20.4 / +1.4 ps (hold into ``u_ybuf0.u_macro/wd_in[73]``)
   * - top around the ECO slice, setup / hold
     - +21.2 / +1.1 ps
     - +16.3 / +0.8 ps
     - +20.4 / +1.4 ps
   * - flat timing, frozen, ``func``: setup SS / hold SS / hold FF
     - +18.3 / +10.3 / +4.1 ps
     - +15.8 / +11.8 / +3.2 ps
     - +18.0 / +6.4 / +2.8 ps
   * - flat timing, frozen, ``shift``: setup SS
     - +3,416.3 ps
     - +3,486.4 ps
     - +3,486.4 ps
   * - flat timing, ECO, ``func``
     - +9.5 / +10.8 / +4.1 ps
     - +15.8 / +11.6 / +3.3 ps
     - +18.0 / +6.4 / +2.8 ps
   * - top clock skew SS / FF (project's check)
     - 36.8 / 27.4 ps
     - 36.5 / 30.7 ps
     - 28.8 / 27.6 ps (PASS)
   * - slices' registers against the top's, worst offset
     - within 20 ps
     - 11.9 ps (u_slice0, FF)
     - 12.1 ps (u_slice0, FF)
   * - cells as placed, all levels
     - 365,255 (slice 62,509, top 115,219)
     - 367,717 (slice 62,571, top 117,433)
     - 367,720 (slice 62,571, top 117,436)
   * - SLVT share
     - 25.2% (slice 23.0%, top 30.0%)
     - 23.7% (slice 23.6%, top 23.9%)
     - 23.7% (slice 23.6%, top 24.0%)
   * - die areas, slice / top
     - 17,489 / 118,958 um²
     - 17,489 / 118,958 um²
     - 17,489 / 118,958 um²
   * - power at TT, slice / ECO slice / top
     - 89.98 / 90.22 / 420.8 mW
     - 90.0 / 90.27 / 420.7 mW
     - 90.0 / 90.27 / 420.7 mW
   * - drc markers at the tops (``tool:`` rows)
     - 32 M4.S.2 and 100 M4.W.3
     - 64 M4.S.2 (top) and 88 (top around the ECO slice)
     - 98 M4.S.2 at each top

The balance made 52 clock buffers faster and moved no wire. Setup at sign-off
rose from +16.4 to +20.4 ps and hold at FF from +1.0 to +1.4 ps; the ECO
rounds behind the balance mended the hold it took (run ``top_clock_skew_7``).
Hold in flat timing fell from +11.8 to +6.4 ps at SS and from +3.2 to +2.8 ps
at FF, on paths that the late registers now launch earlier.

The drc markers differ in number from the second candidate's because the
command's default draw samples other windows of the changed top (242 of
1,207). All 98 lie inside register files' outlines in the slices, at their
pin edges: 34 in ``u_slice2``'s ``u_fwd_ram.g_macro[1]``, 22 and 6 in
``u_slice1``'s ``u_fwd_ram.g_macro[0]`` and ``[1]``, and 18 each in
``u_slice1``'s ``u_herm_ram.g_macro[2]`` and ``u_slice3``'s
``u_fwd_ram.g_macro[2]``, each the kit LEF's own 24 nm between a supply
stripe and a signal pin (run ``drc_view_pins``). They were mapped from
``violations.txt`` onto the slices' placements and the register files' places
in the slice.

A few report lines
------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 569 s
   [setup/func/SS] 0.020375 ns (at least 0), u_cg.u_scale.m0_mantissa[43]$_DFF_P_/QN to u_cg.u_scale.m1_high[4][32]$_DFF_P_/D
   [hold/func/SS] 0.005328 ns (at least 0), u_dl.g_station[3].data[240]$_DFF_P_/QN to u_dl.sched_data[229]$_DFF_P_/SI
   [hold/func/FF] 0.001422 ns (at least 0), u_rx_in.ybuf_wr_data[73]$_DFF_P_/QN to u_ybuf0.u_macro/wd_in[73]
   PASS  ir           2 of 2 items passed, 1271 s
   [drop/VDD] 1.5501 % (at most 2), 10.9 mV at u_slice2 (529.848, 84.828)
   [drop/VSS] 1.6994 % (at most 2), 11.9 mV at u_slice1 (171.72, 84.444)
   OPEN  drc          3 of 4 items passed, 2489 s
   fail rule/M4.S.2: 98 of 'Min. horizontal spacing between M4 : 40nm' at (573.35, 99.90) in cgd_top, (573.38, 99.90) in cgd_top, (573.35, 100.33) in cgd_top and 95 more
   CLOCK level=top clock=clk corner=slow sinks=14345 insertion_min_ps=391.7 insertion_max_ps=420.5 insertion_mean_ps=408.5 skew_ps=28.8 limit_ps=30.0 PASS
   CLOCK level=top clock=clk corner=fast sinks=14345 insertion_min_ps=234.3 insertion_max_ps=261.9 insertion_mean_ps=247.3 skew_ps=27.6 limit_ps=30.0 PASS
   FLAT func setup_wns_ps 18.0 setup_tns_ps 0.0 hold_slow_ps 6.4 hold_fast_ps 2.8 unclocked 0 unconstrained 0
   POWER DROP PASSED: total 90.388 mW, VDD 0.6053% and VSS 0.5179% within 1.0%
   pass  cells as placed in 4 slices and the top: 367720, +0.7% against the plan of 365000 (within 5%)

The hold at FF rests on the y buffer's Liberty, which has only a typical view
in the kit; the top's constraints derate the memories' cells by 10% either
way for it, against 5% for the rest.

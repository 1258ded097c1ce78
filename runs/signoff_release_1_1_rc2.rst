Sign-off of release 1.1 from a clean clone (run ``signoff_release_1_1_rc2``)
============================================================================

Release 1.1's first candidate (run ``signoff_release_1_1``, commit be55e9c)
left the top's clock skew at 53.5 ps. This run signs off the second: the top's
tree balanced for its sinks alone, the ECO rounds as trials (run
``top_clock_skew_6``), and the register files' LEF pins drawn in the slice's
GDS view (run ``drc_view_pins``).

How it ran
----------

1. ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit
   2c7a994, with an empty build folder, an empty HOME and the locked limits
   beside the clone, from 05:24:22 on 2026-12-25, on 15 cores. It rebuilt
   every level from its RTL, the ECO included. (A first start two minutes
   earlier, without ``SIGNOFF_RECORD``, was stopped in the slice's synthesis
   and its build folder removed.)
2. Every layout step, both slice runs and every project check passed;
   ``top-clock-check`` failed as listed. ``top-signoff`` ended SIGNOFF FAIL on
   ``slack`` alone: hold at FF -0.4 ps on two ends from
   ``u_slice2/ul_data[328]`` into the uplink station (run
   ``top_clock_skew_6``). ``top-eco-signoff`` was then stopped by hand, since
   the same flow made its top.
3. Commit 724abc7 changes the top's ECO stage alone (its settings and script).
   The clone was moved to it with ``git pull`` (``runs/signoff.csv``, written
   by the record, stayed), and ``flow/signoff_steps.sh`` ran the top's steps
   from 07:20:43: the top and the top around the ECO slice (the layout steps'
   signatures redid the top from its floorplan, since the settings file
   changed, and the top around the ECO slice from its ECO stage), the two top
   sign-off runs side by side at 7 cores each, and every project check of the
   tops. The slices' layouts, views and sign-off runs and the slices' checks
   were not redone: none of their inputs changed.
4. With the two top runs side by side and a CI run beside them, the machine
   ran out of memory: ``top-eco-signoff`` was killed after 229 s and
   ``top-signoff`` after 693 s, both while their checks were still passing.
   The CI run was stopped and started again with the largest OOM score, and
   the two top runs ran again in the same clone one after the other, 8 and 7
   cores: ``top-eco-signoff`` from 07:37:02 (about 37 minutes) and
   ``top-signoff`` from 08:14:31 (1,949 s). Every project check of the tops
   had passed in step 3 but ``top-clock-check``, which fails as listed.

.. code-block:: text

   SIGNOFF PASS cgd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgd_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cgd_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cgd_top_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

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
   * - layouts, commit 2c7a994
     - slice, slice views, top, ECO, ECO views, top around the ECO slice
     - pass
     - 119, 27, 471, 58, 19, 130 s
   * - slice runs, commit 2c7a994
     - ``slice-signoff``, ``eco-signoff``
     - PASS, PASS
     - 791, 873 s
   * - project's checks of the slices and the ECO, commit 2c7a994
     - flow, floorplan, equivalence, scan shift, gate-level and clock-tree
       checks of the slice, the ECO's frozen, equivalence, scan-shift and
       gate-level checks, the slices' power and drop by the layout tool
     - pass
     - 2 to 19 s each
   * - top run, commit 2c7a994
     - ``top-signoff``
     - FAIL on ``slack`` (hold at FF -0.4 ps), OPEN on drc
     - 2,132 s
   * - layouts, commit 724abc7
     - top, top around the ECO slice
     - pass
     - 391, 126 s
   * - project's checks of the tops, commit 724abc7
     - flow, floorplan, equivalence, scan shift, flat timing of both
       hierarchies, cells and SLVT share
     - pass
     - 5 to 39 s each
   * - project's checks of the tops, commit 724abc7
     - ``top-clock-check``
     - FAIL, listed
     - 22 s
   * - top runs, commit 724abc7
     - ``top-eco-signoff``, ``top-signoff``
     - OPEN, OPEN
     - about 2,240, 1,949 s

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is run ``signoff_clean`` (commit 552d8ae); the first candidate of
release 1.1 is run ``signoff_release_1_1`` (commit be55e9c). Sign-off's
figures unless the row says otherwise; drop in % of 0.70 V at TT, VDD / VSS.
The slices of this run equal the first candidate's, figure for figure.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - first candidate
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
   * - sum, slice by sign-off / by the layout tool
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
     - +27.4 / +1.1 ps
     - +16.4 / +1.0 ps (hold into ``u_cg.w_word[409]``'s scan input)
   * - top around the ECO slice, setup / hold
     - +21.2 / +1.1 ps
     - +27.4 / +1.1 ps
     - +16.3 / +0.8 ps
   * - flat timing, frozen, ``func``: setup SS / hold SS / hold FF
     - +18.3 / +10.3 / +4.1 ps
     - +22.7 / +15.8 / +3.8 ps
     - +15.8 / +11.8 / +3.2 ps
   * - flat timing, frozen, ``shift``: setup SS
     - +3,416.3 ps
     - +3,482.5 ps
     - +3,486.4 ps
   * - flat timing, ECO, ``func``
     - +9.5 / +10.8 / +4.1 ps
     - +22.7 / +15.8 / +3.8 ps
     - +15.8 / +11.6 / +3.3 ps
   * - top clock skew SS / FF (project's check)
     - 36.8 / 27.4 ps
     - 53.5 / 46.4 ps
     - 36.5 / 30.7 ps
   * - slices' registers against the top's, worst offset
     - within 20 ps
     - 16.8 ps
     - 11.9 ps (u_slice0, FF)
   * - cells as placed, all levels
     - 365,255 (slice 62,509, top 115,219)
     - 363,794 (slice 62,571, top 113,510)
     - 367,717 (slice 62,571, top 117,433)
   * - SLVT share
     - 25.2% (slice 23.0%, top 30.0%)
     - 25.2% (slice 23.6%, top 28.8%)
     - 23.7% (slice 23.6%, top 23.9%)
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
     - 48 M4.S.2 and 126 M4.W.3
     - 64 M4.S.2 (top) and 88 (top around the ECO slice), no M4.W.3

The top's tree balanced for its sinks alone needs more repair: setup at
sign-off falls from +27.4 to +16.4 ps, and the top has 3,923 more cells than
the first candidate, with fewer of them SLVT.

A few report lines
------------------

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 382 s     (commit 2c7a994)
         fail hold/func/FF: -0.000426 ns (at least 0), u_slice2/ul_data[328] to u_ul.g_station[2].data[328]$_DFF_P_/D; 2 of 31353 endpoints miss
   PASS  slack        36 of 36 items passed, 363 s     (commit 724abc7)
   [setup/func/SS] 0.016389 ns (at least 0), u_cg.u_div.g_stage[0].rem_q[1]$_DFF_P_/QN to u_cg.u_div.g_stage[1].rem_q[9]$_DFF_P_/D
   [hold/func/FF] 0.001004 ns (at least 0), u_cg.scale_word[244]$_DFF_P_/QN to u_cg.w_word[409]$_DFF_P_/SI
   PASS  ir           2 of 2 items passed, 901 s
   [drop/VDD] 1.5501 % (at most 2), 10.9 mV at u_slice2 (529.848, 84.828)
   [drop/VSS] 1.6994 % (at most 2), 11.9 mV at u_slice1 (171.72, 84.444)
   OPEN  drc: rule/M4.S.2: 64 of 'Min. horizontal spacing between M4 : 40nm' at (128.22, 138.54) in cgd_top, ...
   CLOCK level=top clock=clk corner=slow sinks=14345 insertion_min_ps=391.8 insertion_max_ps=428.3 insertion_mean_ps=409.1 skew_ps=36.5 limit_ps=30.0 FAIL
   FLAT func setup_wns_ps 15.8 setup_tns_ps 0.0 hold_slow_ps 11.8 hold_fast_ps 3.2 unclocked 0 unconstrained 0
   pass  cells as placed in 4 slices and the top: 367717, +0.7% against the plan of 365000 (within 5%)

The drc markers stand at the pin edges of register files in ``u_slice1``
(x near 128 and 153 um) and ``u_slice3`` (x near 665 um), each the kit LEF's
own 24 nm between a supply stripe and a signal pin (run ``drc_view_pins``).

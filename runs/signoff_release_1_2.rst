Sign-off of release 1.2 from a clean clone (run ``signoff_release_1_2``)
========================================================================

Release 1.2 recovers in the layout the cells that release 1.1's layout added
(run ``cell_recovery``), with the top's clock branches to the outer slices
changed so that the top's skew holds (run ``top_clock_outer_slices``). The
RTL, testbenches, constraints, outlines, pins, macro places, grids and the
M6 band are release 1.1's.

How it ran
----------

1. ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit
   5fc7386, with an empty build folder, an empty HOME and the locked limits
   beside the clone, from 17:30:22 to 18:55:45 on 2026-12-25 (5,123 s of steps), on 15
   cores. It
   rebuilt every level from its RTL, the ECO included, ran the two slice runs
   side by side and the two top runs one after the other beside the project's
   checks.
2. An earlier clean run of commit 7d1313c was stopped after its slice runs:
   the ECO slice failed ``frozen``, because its except list still named
   release 1.1's removed cells, and the top around the ECO slice would have
   failed it too, since its ECO stage balanced three leaf buffers again.
   Commit 5fc7386 writes the except list anew (``eco/except_list.py``) and
   keeps the top's tree as it is in the top around the ECO slice.
3. Every step passed: both slice runs SIGNOFF PASS, both top runs SIGNOFF
   OPEN on the ``drc`` tool row alone, and every project check, the top's
   clock check among them.
4. ``make handoff`` then ran in the same clone: 44 views, every read-back
   passing (run ``handoff``, section "Release 1.2").

.. code-block:: text

   SIGNOFF PASS cgd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgd_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cgd_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cgd_top_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record
   SIGNOFF STEPS PASSED

The layouts came out the same to the byte as in the project's build (final
DEFs of the slice, the ECO, the top and the top around the ECO slice).
``record`` wrote each run's figures to ``runs/signoff.csv``, which is
committed from this clone.

Release 1.1 against release 1.2
-------------------------------

Release 1.1 is run ``signoff_release_1_1_rc3`` (commit 5e1f042). Sign-off's
figures unless the row says otherwise. Cells are logic cells without taps and
fill (``flow/cell_growth.py`` for the causes).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells as placed, all levels
     - 367,720 (slice 62,571, top 117,436)
     - 344,076 (slice 59,549, top 105,880)
   * - slice: hold, setup, slew, ties, port, clock tree cells
     - 2,473, 2,202, 11, 400, 670, 317
     - 242, 775, 362, 40, 670, 353 (and 234 in the scan-enable tree)
   * - top: hold, setup, slew, ties, port, clock tree, scan-enable cells
     - 15,650, 9,314, 1,918, 65, 324, 981, 458
     - 2,435, 10,135, 1,924, 65, 323, 1,340, 508
   * - ECO slice cells
     - 63,578
     - 60,436
   * - SLVT share
     - 23.7% (slice 23.6%, top 24.0%)
     - 23.5% (slice 24.5%, top 21.4%)
   * - power at TT, slice / ECO slice / top
     - 89.999 / 90.265 / 420.733 mW
     - 90.124 / 90.342 / 419.568 mW
   * - slice setup SS / hold FF
     - +26.5 / +8.9 ps
     - +29.7 / +6.2 ps
   * - ECO slice setup / hold
     - +26.3 / +8.7 ps
     - +29.6 / +9.6 ps
   * - top setup / hold
     - +20.4 / +1.4 ps
     - +15.3 / +3.1 ps
   * - top around the ECO slice, setup / hold
     - +20.4 / +1.4 ps
     - +15.3 / +3.1 ps
   * - flat timing, frozen, ``func``: setup SS / hold SS / hold FF
     - +18.0 / +6.4 / +2.8 ps
     - +15.2 / +3.1 / +6.5 ps
   * - flat timing, frozen, ``shift``: setup SS
     - +3,486.4 ps
     - +3,326.8 ps
   * - flat timing, ECO, ``func``
     - +18.0 / +6.4 / +2.8 ps
     - +15.2 / +3.2 / +6.7 ps
   * - top clock skew SS / FF (project's check)
     - 28.8 / 27.6 ps
     - 27.6 / 25.9 ps
   * - slices' registers against the top's, worst offset
     - 12.1 ps (u_slice0, FF)
     - 14.7 ps (u_slice3, FF)
   * - slice drop, sign-off, VDD / VSS
     - 0.544 / 0.457%
     - 0.532 / 0.311%
   * - slice drop, layout tool, every instance pin
     - 0.605 / 0.518%
     - 0.614 / 0.364%
   * - top drop, sign-off
     - 1.550 / 1.699%
     - 1.550 / 1.699%
   * - drc markers at the tops (``M4.S.2`` tool row)
     - 98 and 98
     - 132 and 132, all inside the slices' register files

Power of the slice by cause
---------------------------

The cells' power of the slice at TT (instances only, the register files not
counted), from the sign-off's power report of each release (release 1.1's
slice layout timed again by ``signoff run --only power``, 89.999 mW as in its
record):

.. list-table::
   :header-rows: 1

   * - cells
     - release 1.1 (mW)
     - release 1.2 (mW)
   * - logic
     - 56.981 (switching 5.864)
     - 57.759 (switching 6.510)
   * - flops
     - 13.808
     - 13.837
   * - clock tree
     - 5.075 (317 cells)
     - 5.439 (353 cells)
   * - setup and slew repair
     - 1.586
     - 0.861
   * - hold repair
     - 0.291
     - 0.015
   * - port buffers, clock gates, ties
     - 0.259
     - 0.213
   * - all cells
     - 77.999
     - 78.124

The recovered repair cells saved 1.0 mW, but the logic's switching power rose
by 0.65 mW and the clock tree's by 0.36 mW, whose tree on the new placement has
36 more buffers. Two trials on the same slice, timed by ``signoff run --only
power,slack``, did not recover it:

* cells sized down with the spare slack after global route
  (``-recover_power``): 90.125 mW;
* the flops of each leaf joined nearest first, which cuts the scan links to
  14,249 um against 24,434 um (links carry functional data on QN): 90.099 mW,
  with 95 more hold cells.

So the longer links account for little of the rise. The rest follows the new
placement, which was not taken apart further.

Misses
------

* Power at TT is lower at both tops (419.568 and 419.572 against 420.733 and
  420.735 mW) but not at the
  slice (90.124 against 89.999 mW) or the ECO slice (90.342 against
  90.265 mW).
* The top's setup at sign-off is +15.3 ps, 5.1 ps below release 1.1's
  +20.4 ps, where at most 5 ps was allowed. Its worst paths lie inside the
  CG engine's scaling unit.
* Flat timing in ``shift`` reads +3,326.8 ps, 159.6 ps below release 1.1's,
  of a 10 ns shift period.

Not checked in this run: nothing was skipped; ``drc`` at the tops stays open
on its ``tool:`` row (``signoff/pending``).

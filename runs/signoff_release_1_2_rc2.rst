Sign-off of release 1.2 from a clean clone, second candidate (run ``signoff_release_1_2_rc2``)
==============================================================================================

The first candidate of release 1.2 (run ``signoff_release_1_2``, commit
5fc7386) met the cell plan but left the top's setup 5.1 ps below release
1.1's and flat timing in ``shift`` 159.6 ps below it. Commit 43f379d closes
both in the top's layout (run ``top_closure_1_2``): the APB outputs take a
6.5 ns budget in the layout from the clock tree on, the ECO stage gives the
slowest cell of each path under 20 ps its SLVT twin, and the registers behind
the stream inputs are repaired with 20 ps more hold uncertainty. The slice,
the ECO slice, the RTL, the testbenches and the sign-off constraints are
those of the first candidate.

How it ran
----------

1. ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit
   43f379d, with an empty build folder, an empty HOME and the locked limits
   beside the clone, from 22:24:58 to 23:57:17 on 2026-12-25 (5,539 s of steps), on 15 cores. It
   rebuilt every level from its RTL, the ECO included, ran the two slice runs
   side by side and the two top runs one after the other beside the
   project's checks.
2. CI (``.ci/run``) ran on another clean clone of the same commit at the same
   time and passed its 27 steps in 28 minutes.
3. Every step passed but the sign-off of the top around the ECO slice, which
   failed ``frozen`` placement on 15 cells: its ECO rounds on the ECO slice's
   views had resized 13 cells to close a -16.7 ps path that the relink left,
   and the legalizer had moved them and two neighbours by a few sites. Commit
   7918da6 lists them under the table's except (``eco/top_except_list.py``,
   from the two final DEFs). The clone was brought to that commit and the run
   of ``cgd_top_eco`` alone was repeated on the same layouts (00:01 to 00:35
   on 2026-12-26), with ``--record``: ``frozen`` passed, and only the
   ``drc`` tool row stayed open.
4. ``make handoff`` ran in the same clone after each of the two (run
   ``handoff``, section "Release 1.2"); every read-back passed.

.. code-block:: text

   SIGNOFF PASS cgd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgd_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cgd_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL cgd_top_eco (not signed off): 28 passed; failed: frozen; open: drc; not applicable: antenna, rebuilt, faults, record
   SIGNOFF STEPS FAILED: top-eco-signoff
   (commit 7918da6, the run of cgd_top_eco again)
   SIGNOFF OPEN cgd_top_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

The layouts came out the same to the byte as in the project's build (final
DEFs of the slice, the ECO, the top and the top around the ECO slice), and the
slice's and the ECO slice's as in run ``signoff_release_1_2``. ``record`` wrote
each run's figures to ``runs/signoff.csv``, which is committed from this
clone.

Release 1.1 against release 1.2
-------------------------------

Release 1.1 is run ``signoff_release_1_1_rc3`` (commit 5e1f042). Sign-off's
figures unless the row says otherwise. Cells are logic cells without taps and
fill (``flow/cell_growth.py`` for the causes).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - first candidate (5fc7386)
     - release 1.2 (43f379d)
   * - cells as placed, all levels
     - 367,720 (slice 62,571, top 117,436)
     - 344,076 (slice 59,549, top 105,880)
     - 343,585 (slice 59,549, top 105,389)
   * - top: hold, setup, slew, ties, port, clock tree, scan-enable cells
     - 15,650, 9,314, 1,918, 65, 324, 981, 458
     - 2,435, 10,135, 1,924, 65, 323, 1,340, 508
     - 2,528, 9,248, 1,944, 65, 323, 1,340, 511 (and 10 of the ECO rounds)
   * - ECO slice cells
     - 63,578
     - 60,436
     - 60,436
   * - SLVT share
     - 23.7% (slice 23.6%, top 24.0%)
     - 23.5% (slice 24.5%, top 21.4%)
     - 23.9% (slice 24.5%, top 22.6%)
   * - power at TT, slice / ECO slice / top
     - 89.999 / 90.265 / 420.733 mW
     - 90.124 / 90.342 / 419.568 mW
     - 90.124 / 90.342 / 419.029 mW
   * - power at TT, top around the ECO slice
     - 420.735 mW
     - 419.572 mW
     - 419.034 mW
   * - slice setup / hold at FF
     - +26.5 / +8.9 ps
     - +29.7 / +6.2 ps
     - +29.7 / +6.2 ps
   * - ECO slice setup / hold at FF
     - +26.3 / +8.7 ps
     - +29.6 / +9.6 ps
     - +29.6 / +9.6 ps
   * - top setup / hold at FF
     - +20.4 / +1.4 ps
     - +15.3 / +3.1 ps
     - +22.9 / +3.8 ps
   * - top around the ECO slice, setup / hold at FF
     - +20.4 / +1.4 ps
     - +15.3 / +3.1 ps
     - +23.0 / +3.8 ps
   * - top setup in ``shift`` (the APB read path)
     - not recorded
     - not recorded
     - +3,640.9 ps
   * - flat timing, frozen, ``func``: setup SS / hold SS / hold FF
     - +18.0 / +6.4 / +2.8 ps
     - +15.2 / +3.1 / +6.5 ps
     - +21.8 / +19.0 / +6.5 ps
   * - flat timing, frozen, ``shift``: setup SS
     - +3,486.4 ps
     - +3,326.8 ps
     - +3,612.0 ps
   * - flat timing, ECO, ``func``
     - +18.0 / +6.4 / +2.8 ps
     - +15.2 / +3.2 / +6.7 ps
     - +21.8 / +19.6 / +6.8 ps
   * - flat timing, ECO, ``shift``: setup SS
     - +3,486.4 ps
     - +3,326.8 ps
     - +3,612.0 ps
   * - top clock skew SS / FF (project's check)
     - 28.8 / 27.6 ps
     - 27.6 / 25.9 ps
     - 29.2 / 25.3 ps
   * - slices' mean arrival against the top's, worst
     - 12.1 ps (u_slice0, FF)
     - 14.7 ps (u_slice3, FF)
     - 14.2 ps (u_slice0, FF)
   * - slice drop, sign-off, VDD / VSS
     - 0.544 / 0.457%
     - 0.532 / 0.311%
     - 0.532 / 0.311%
   * - top drop, sign-off, VDD / VSS
     - 1.550 / 1.699%
     - 1.550 / 1.699%
     - 1.55 / 1.70%
   * - drc markers at the tops (``M4.S.2`` tool row)
     - 98 and 98
     - 132 and 132
     - 98 and 98, all inside the slices' register files

The top's sign-off counts each slice at 90.1 mW, release 1.1's slice power
rounded up, in all three columns, so its figure compares the top's own cells.

The 98 ``M4.S.2`` markers at ``cgd_top`` lie 24 and 4 in u_slice1's
``u_fwd_ram.g_macro[0]`` and ``[1]``, 18 in u_slice1's
``u_herm_ram.g_macro[2]``, 34 in u_slice2's ``u_fwd_ram.g_macro[1]`` and 18 in
u_slice3's ``u_fwd_ram.g_macro[2]``: the same register files as in the first
candidate, on the same slice routes, with the deck's windows drawn over a new
top. The 98 at ``cgd_top_eco`` lie in the same register files in the same
numbers.

Misses
------

* The slice's power at TT is 90.124 mW and the ECO slice's 90.342 mW, against
  release 1.1's 89.999 and 90.265 mW. A slice tree aimed at 48 ps of slew read
  89.624 mW, but the top did not close on its views (run
  ``slice_clock_slew``).

Not checked in this run: nothing was skipped; ``drc`` at the tops stays open
on its ``tool:`` row (``signoff/pending``).

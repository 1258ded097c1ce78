Sign-off of release 1.3 from a clean clone (run ``signoff_release_1_3``)
========================================================================

Release 1.3 mends the frame pairing after a core reset and the shift
constraints, and lays the top out again (run ``top_frame_pairing``). The
slices, the ECO slice and their layouts are those of release 1.2.

How it ran
----------

1. A first ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of
   commit d4434e9 (the pairing before its review) from 09:12 on 2026-12-26
   signed off both slices (SIGNOFF PASS) and then failed the top's ``design``
   (17 bench runs, at most 12), ``equiv``, ``rtl`` and ``gatesim``: the scan
   reorder had moved functional loads (run ``top_frame_pairing``, section
   "Equivalence"). It was stopped before the top around the ECO slice.
2. ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit
   498115d, with an empty build folder, an empty HOME and the locked limits
   beside the clone, from 10:49:50. It rebuilt every level from its RTL, the
   ECO included, and signed off both slices. Four steps failed:
   ``top-scan-sim`` and ``top-eco-scan-sim`` (no model for the SLVT clock gate
   that the balance had chosen), ``top-clock-check`` (the listed skew miss),
   and the top's sign-off, on one ``sdc`` item (no budget for ``scan_en``,
   free in ``shift`` now). The run was stopped at 11:53, before the top
   around the ECO slice's sign-off.
3. The clone was brought to commit c6f418b, which adds the budget, the clock
   gate's model, the listed-miss judgement (``make top-clock-listed``), the
   except list of the top around the ECO slice and documents, none of them an
   input of a layout stage. There ``make top-signoff`` and ``make
   top-eco-signoff`` ran side by side with ``--record`` and 6 jobs each from
   11:54, with CI on another clone beside them. The kernel's OOM killer ended
   the second at about 12:00 (10 GB resident); it ran again alone with 8 jobs
   from 12:46. ``make top-scan-sim``, ``make top-eco-scan-sim`` and ``make
   top-clock-listed`` ran again too: the scan shifts passed and the clock
   check failed on its two listed skews alone.
4. ``make handoff`` ran in the same clone (run ``handoff``, section
   "Release 1.3").

The top's final layout is the same to the byte as the trial kept in run
``top_frame_pairing``.

.. code-block:: text

   SIGNOFF PASS cgd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgd_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   (commit c6f418b, the two top runs again)
   SIGNOFF OPEN cgd_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cgd_top_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

Release 1.2 against release 1.3
-------------------------------

Release 1.2 is run ``signoff_release_1_2_rc2``. Sign-off's figures unless the
row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - cells as placed, all levels
     - 343,585 (slice 59,549, top 105,389)
     - 341,155 (slice 59,549, top 102,959)
   * - SLVT share
     - 23.9% (slice 24.5%, top 22.6%)
     - 25.4% (slice 24.5%, top 27.4%)
   * - slice setup / hold at FF, ``func``
     - +29.7 / +6.2 ps
     - +29.7 / +6.2 ps
   * - slice setup in ``shift`` / hold at FF
     - not timed behind the clock gates
     - +6,586.4 / +6.2 ps
   * - ECO slice setup / hold at FF
     - +29.6 / +9.6 ps
     - +29.6 / +9.6 ps
   * - top setup / hold at FF
     - +22.9 / +3.8 ps
     - +8.3 / +2.1 ps
   * - top setup in ``shift`` (the APB read path)
     - +3,640.9 ps
     - +3,653.4 ps
   * - top around the ECO slice, setup / hold at FF
     - +23.0 / +3.8 ps
     - +8.9 / +1.8 ps
   * - power at TT, top / top around the ECO slice
     - 419.029 / 419.034 mW
     - 419.586 / 419.590 mW
   * - static drop at the top, VDD / VSS
     - 1.55 / 1.70%
     - 1.55 / 1.70%
   * - flat timing, frozen, ``func``: setup SS / hold SS / hold FF
     - +21.8 / +19.0 / +6.5 ps
     - +13.5 / +15.3 / +3.9 ps
   * - flat timing, frozen, ``shift``: setup SS
     - +3,612.0 ps
     - +3,629.4 ps
   * - flat timing, ECO, ``func``
     - +21.8 / +19.6 / +6.8 ps
     - +12.6 / +15.4 / +3.9 ps
   * - clock skew at the top, SS / FF (limit 30 ps)
     - 29.2 / 25.3 ps
     - 30.8 / 35.1 ps, a listed miss
   * - slices' registers from the top's, worst
     - 14.2 ps
     - 19.1 ps (u_slice0 at FF)
   * - power at TT, slice / ECO slice
     - 90.124 / 90.342 mW
     - 90.124 / 90.342 mW

Not checked here: anything beyond the sign-off's groups and the project's
checks that ``make signoff`` runs.

The drc tool row tried again
----------------------------

On 2026-12-26, in the same clone at commit c6f418b and on the same layouts,
``signoff run signoff/cgd_top.toml --only drc`` ran once more with sign-off
version 1.6d and 8 jobs. It read the same 98 markers of the one rule, so the
row stays in ``signoff/pending``:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1603 s
           fail rule/M4.S.2: 98 of 'Min. horizontal spacing between M4 : 40nm' at (128.19, 99.90) in cgd_top, (128.22, 99.90) in cgd_top, (128.19, 100.33) in cgd_top and 95 more; stock blocks have none [open: tool: ...]
           note: the deck ran on 242 of the die's 1207 windows; --seed draws others

The top around the ECO slice was not tried again.

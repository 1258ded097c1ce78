Slice: sign-off after the grid and routing fixes
================================================

The slice was rebuilt from the floorplan with the fixes of
`slice_signoff_1 <slice_signoff_1.rst>`_: M5 straps of 0.408 um, the detailed
router kept to M2 to M6, and ``dl_addr[7]`` listed as unread. The netlist is
the same synthesis (57,312 cells). The views for the top were written again
from this layout (``make slice-views``), and the whole sign-off ran with
``--record``, which wrote the slice's row of ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice_signoff_1
     - slice_signoff_2
   * - setup slack, sign-off (ps)
     - 33.9
     - 26.1
   * - hold slack, sign-off (ps)
     - 9.7
     - 9.1
   * - final setup WNS, flow, SS (ps)
     - 27.8
     - 20.3
   * - final hold, flow, FF (ps)
     - 9.0
     - 9.3
   * - global route overflow (gcell edges, all with free tracks)
     - 46
     - 117
   * - router markers, deck markers judged (38 of 187 windows)
     - 0, 1
     - 0, 0
   * - wire length (um), M1 share
     - 347,600
     - 353,465, none on M1
   * - workload power at TT (mW), on ``build/cgd_slice/unscanned_control``
     - 89.9
     - 90.05
   * - static drop, VDD and VSS, on ``build/cgd_slice/unscanned_control``
     - 1.204%, 1.210%
     - 0.742%, 0.732% (5.19 mV)

The wider straps cost 7.5 ps of setup slack at the flow's final stage and more
than double the global router's overflow, which still routed clean. The
drop's worst point moved from the band's middle (70.1, 85.6) to the west end
of the band at (11.0, 67.2), beside the top of the second Hermitian macro.

What failed
-----------

.. code-block:: text

   FAIL  gatesim      6 of 12 items passed, 730 s
           fail final/test=basic: fails from seed1, seed2, seed3, ones: BENCH FAIL (26 errors) test basic,
           after: ERROR 63.456 ns edge 90: uplink beat 0: kind 0, expected 1 (file 1)
           (the same for wrap, gaps, tight, random and reset)
   ERROR power        error run: the workload test=basic fails on the final netlist: BENCH FAIL (26 errors)
   ERROR ir           error run: the workload test=basic fails on the final netlist: BENCH FAIL (26 errors)
   PASS  rtl          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed

These are the simulation fault described in
`slice_signoff_1 <slice_signoff_1.rst>`_, which the layout keeps because it
keeps full scan. They stand in ``signoff/pending`` with a ``tool:`` reason.
``make slice-gatesim`` ran all six bench runs on this layout's ``11_final.v``
with cell models made from the libraries, four-state from X, and every run
passed in 11 s. A copy of the netlist with a single inverter turned into a
buffer failed the basic run with 16 errors, so the run does catch a broken
netlist. Power and drop were judged on ``build/cgd_slice/unscanned_control``,
the same flow with the 25 clock-gate control flops left unscanned, where the
sign-off simulation passed all twelve gate-level runs.

Verdict
-------

With the three rows in ``signoff/pending``, ``--only gatesim,power,ir`` gave
OPEN for all three, and a last whole run on the same files gave

.. code-block:: text

   PASS  record       14 of 14 items passed
   SIGNOFF OPEN cgd_slice (not signed off): 25 passed; open: gatesim, power, ir

The deck passed again with a second draw of windows (``--seed 2``).

Not checked
-----------

* The deck's windows outside the two draws of 38 (seeds 1 and 2) of the 187.
* Power and drop on this exact layout. The figures above come from
  ``build/cgd_slice/unscanned_control``, whose placement and routing differ in detail.

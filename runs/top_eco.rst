Top around the ECO slice
========================

The ECO (run ``slice_eco``) keeps the slice's outline, pins and macros, so we
closed the top around it from the top's own routed layout before its final
stage (commit 4f90220, the slew repair of the ECO stage in place), as the
specification's section "ECO at the top" describes. ``make top-eco-final``
builds it in ``build/cgd_top_eco``.

Slice views
-----------

The ECO slice's abstract and its three timing views were written from the
ECO layout, each view in a session with its corner alone (``make eco-views``).
The abstract has the same size and the same 675 pins as the frozen one; its
obstructions differ on M2 to M6, where the ECO's cells and wires lie.

.. list-table::
   :header-rows: 1

   * - layer
     - obstruction shapes, frozen
     - ECO
     - added by the ECO
   * - M2
     - 219
     - 222
     - 25
   * - M3
     - 861
     - 783
     - 120
   * - M4
     - 980
     - 804
     - 170
   * - M5
     - 617
     - 595
     - 34
   * - M6
     - 922
     - 849
     - 187

The top's database keeps the frozen abstract, by which it was routed. The
top's nets reach into the slices' outline on M4 to M7 (the band's buses on
M6 and M7 most of all), so a new shape there could meet a top wire.

Relink
------

``flow/top/slice_changes.py`` lists the 536 added shapes and the top's nets
within 0.2 um of one of them in any of the four copies: 44 of 133,410. The
relink stage lays the shapes over the slice's master as obstructions, takes
the 44 nets' wires off and routes them again (incremental global route, then
detailed route, which went from 183 violations to 0). The router thus keeps
clear of the frozen and of the ECO abstract at once.

.. code-block:: text

   SLICE CHANGES 536 shapes added (M1 0 M2 25 M3 120 M4 170 M5 34 M6 187),
     44 nets near them in 4 copies, 133410 routed nets read
   RELINK 536 shapes added to cgd_slice, 44 of 44 nets near them unrouted

Repair and final stage
----------------------

The top's ECO stage then ran its two rounds on the ECO slice's timing views.
Timing in ps from the flow's own extraction, setup at SS and hold at both
corners:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold, SS
     - hold, FF
     - cells
   * - frozen top, final
     - 13.2
     - 25.8
     - 9.3
     - 128,052
   * - relink, on the ECO views
     - 13.2
     - 25.8
     - 9.3
     - 128,052
   * - ECO round 1 (8 cells added)
     - 15.2
     - 25.8
     - 9.3
     - 128,060
   * - ECO round 2 (nothing to do)
     - 15.2
     - 25.8
     - 9.3
     - 128,060

The final netlist is proved equal to the top's RTL (``make top-eco-equiv``,
EQUIVALENT), all 40 chains shift through it and the ECO slices' netlists
(``make top-eco-scan-sim``), and flat timing with the four ECO slices gives
func setup +9.5 ps and hold +24.9 ps (SS) and +10.0 ps (FF), shift setup
+3,414 ps, with no unclocked register or unconstrained end
(``make top-eco-flat-timing``). Flat setup is 8.4 ps below the frozen design's
+17.9 ps: the ECO slice's own margin is 12.4 ps at its sign-off, against the
frozen slice's 26.1 ps.

Sign-off
--------

``signoff/cgd_top_eco.toml`` includes the top's settings, with the patched RTL
and benches, the ECO slice's views and GDS, and a frozen table that holds the
outline, pins, pin order, logic, clock tree and placement to the frozen top's
final DEF.

The first whole run (both modes, ``-j 4``) ended SIGNOFF FAIL: 27 checks
passed, and

.. code-block:: text

   FAIL  frozen       5 of 6 items passed
     fail placement: 1 changes: rebuffer10594 (was 353.646 58.59 MX, is 353.592 58.59 MX)
   FAIL  drc          3 of 5 items passed
     fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (128.22, 132.78) ...
     fail rule/M4.W.3: 100 of 'M4 vertical width may not be an even integer multiple ...'
   OPEN  levels       build/signoff_slice_eco/report.json says OPEN
   ERROR record       runs/signoff.csv has no row for cgd_top_eco

* The one moved cell is a repair buffer that the first round resized;
  legalization put it one site west. It is listed under except.
* The drc markers are those of the frozen top: the router's M4 patches on the
  pins of the register file ``u_fwd_ram.g_macro[0]`` inside ``u_slice1``, which
  the command does not draw at the top. They are listed as tool rows under
  the ECO top's name; the ECO slice's own drc passes.
* levels stays open while the ECO slice's run is OPEN on its gate-level
  simulation.

Setup +21.7 ps, hold +9.2 ps, power 421.3 mW at TT, electrical, equiv, rtl,
gatesim (24 of 24), ir and lvs passed in that run.

The second whole run (both modes, ``-j 6``, with ``--record``), after those
changes, ends SIGNOFF OPEN: 28 checks pass, frozen among them, and only drc
(the tool rows) and ``levels`` are open.

.. code-block:: text

   SIGNOFF OPEN cgd_top_eco (not signed off): 28 passed; open: drc, levels;
   not applicable: antenna, rebuilt, faults, record
   setup_slack_ns 0.02165   hold_slack_ns 0.009192   power_mw 421.3
   drop/VDD 1.7096 %, drop/VSS 1.868 % (at most 2)

A third run between them was stopped by the machine running out of memory
while two sign-off runs and CI shared it, and gave no verdict.

Slice: power and static drop by the layout tool
===============================================

The slice draws its supply from the top over twenty VDD and twenty VSS straps
on M6, which are its supply pins. Below and above the M6 band that the top keeps
for its buses the straps lie every 5.4 um, but across the band (55.08 to
110.16 um) there are none: the last set below ends at 54.58 um and the first
above starts at 110.66 um, and the cells in between are fed along the doubled
M5 straps alone. The limits allow a static drop of 1.0% of the supply.

The sign-off's power and ir checks of the slice could not run at first,
because its simulation of the routed netlist failed (run ``slice_signoff_3``;
the cause was the bench's own race, run ``slice_gatesim_race``). We therefore
measured both with the layout tool on the routed databases, the frozen slice
(``build/cgd_slice/11_final.odb``) and the ECO slice
(``build/eco/11_final.odb``), on commit ac09102:

.. code-block:: text

   make slice-power-drop
   make eco-power-drop

Both fail: the worst drop is 1.90% on VDD and 1.58% on VSS, on either
database.

Method
------

- Workload. The sign-off configurations set no ``[power]`` workload, window,
  mode or corner, so its defaults hold: the bench's first run (``+test=basic``)
  over its whole length (0 to 277.574 ns), in mode ``func``
  (``constraints/cgd_slice_func.sdc``), at TT. The make include stops if any of
  these is set.
- Activity. The run is the project's gate-level run of that test on the routed
  netlist, four-state from X with the cell models from the libraries, at the
  signed-off period of 0.709 ns, and it dumps every signal of the design. The
  layout tool reads the dump under ``cgd_slice_tb/dut``. All 243,771 pins off
  the clock network take their activity from the dump (the check asks for 99%),
  and the 6,098 clock pins take the clock's own.
- Power. TT libraries with wires extracted by the kit's rules
  (``rcx_patterns.rules``, which also serve SS and FF), written to
  ``power_drop/TT.spef`` and read back. Each of the six register files gets the
  2.0 mW of the limits' ``macro_mw`` above its Liberty power, in the total and
  in its current for the drop.
- Sources. As for the sign-off's drop check of the slice, which feeds each net
  over its 20 pin shapes on M6 (its note in the run on
  ``build/cgd_slice/unscanned_control``), every M6 pin shape is held at the
  supply. The script puts a source on each of the 780 vias from M5 into the pin
  shapes of each net, where all current enters them.
- Drop. Static, with 0.70 V on VDD and 0 V on VSS, on the layer resistances the
  flow stored in the database. The worst drop is read from the voltage at every
  instance pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen slice
     - ECO slice
   * - total power at TT (mW)
     - 90.09
     - 90.35
   * - register files, six (mW)
     - 58.58
     - 58.59
   * - sequential / combinational / clock (mW)
     - 13.63 / 12.67 / 5.20
     - 13.64 / 12.90 / 5.22
   * - leakage (mW)
     - 0.93
     - 0.94
   * - worst drop on VDD
     - 13.27 mV, 1.90%
     - 13.27 mV, 1.90%
   * - worst drop on VSS
     - 11.09 mV, 1.58%
     - 11.09 mV, 1.58%
   * - worst drop at a logic cell, VDD / VSS (mV)
     - 9.33 / 9.25
     - 9.35 / 9.27
   * - logic cells over 7.0 mV on VDD
     - 256 of 62,509
     - 262 of 63,488
   * - limit
     - 1.0% (7.0 mV)
     - 1.0% (7.0 mV)

From the frozen slice's log:

.. code-block:: text

   ACTIVITY build/cgd_slice/power_drop/workload.vcd scope cgd_slice_tb/dut pins 243771 from_dump 243771 percent 100.00 clock_pins 6098
   POWER register_files_mw 58.583 count 6 extra_each_mw 2.0
   POWER total_mw 90.088
   SOURCES VDD 780 points on 20 pin shapes
   DROP VDD worst_mv 13.265 percent 1.8950 of 0.70 V at u_herm_ram.g_macro\[1\].u_macro (5.2600, 51.6480)
   DROP VSS worst_mv 11.087 percent 1.5839 of 0.70 V at u_herm_ram.g_macro\[1\].u_macro (5.2600, 51.2640)
   POWER DROP FAILED: over 1.0% on VDD 1.8950% VSS 1.5839%

The ECO adds 0.26 mW and changes the worst drop by under 0.01 mV.

Cause
-----

The worst drop is at the register files ``u_herm_ram.g_macro[1]`` (34.70 to
68.30 um) and ``u_fwd_ram.g_macro[1]`` (96.96 to 130.56 um) in the west
column. Each reaches 13.7 um into the band, and each draws 9.76 mW, or 13.9 mA,
through its M4 supply pins into the M5 straps that cross it. In the band that
current runs along M5 to the M6 straps outside it. The logic cells in the band between
the two, at the west edge (x near 8.6 um, y 71 to 79 um), see up to 9.3 mV. Outside the band
no logic cell sees more than 4.2 mV on VDD.

Three one-off sessions of the same script, not part of the make targets, show
how the figures depend on the inputs:

.. list-table::
   :header-rows: 1

   * - session
     - total (mW)
     - VDD drop
     - VSS drop
   * - frozen slice, as above
     - 90.09
     - 1.90%
     - 1.58%
   * - frozen slice, no extra 2.0 mW a register file
     - 78.09
     - 1.54%
     - 1.29%
   * - frozen slice, register files drawing no current in the drop
     - 90.09
     - 0.84%
     -
   * - ``build/cgd_slice/unscanned_control``, the frozen slice's dump
     - 90.29
     - 1.94%
     - 1.62%

With no current in the register files the worst drop moves to the middle of
the band (``clkbuf_leaf_120_clk`` at 73.49, 86.13 um, 5.85 mV). On the control
layout, where the sign-off read 90.05 mW and 0.742% on VDD and 0.732% on VSS,
this script agrees on power within 0.3% but reads over twice the drop. The
figure with the register files drawing no current lies near the sign-off's, so
the difference is in where the register files' current enters the grid. Their
Liberty power and the extra 2.0 mW are estimates, and the kit gives them no
layout. The sources were also tried as points every 0.27 um along each pin
shape and as the layout tool's own analysis fed at the block's pins (its hook
in the tools' notes), and both gave the same 13.3 mV on VDD.

The check on bad input
----------------------

The check was run against wrong inputs, once each, and behaved as follows:

- Dump read at the wrong scope (``make slice-power-drop POWER_SCOPE=cgd_slice_tb
  DROP_LIMIT_PCT=2.0``). Only pins on nets that share a name with the bench's
  own signals matched, so it stopped with ``ACTIVITY the dump gives 0.28% of
  the pins, under 99%``.
- Missing dump (the script run by hand with ``ACTIVITY`` naming no file). It
  stopped with ``ACTIVITY file missing``.
- Limit raised (``make slice-power-drop DROP_LIMIT_PCT=2.0``). It passed with
  ``POWER DROP PASSED: total 90.088 mW, VDD 1.8950% and VSS 1.5839% within
  2.0%``, so the check can pass. At the limits' 1.0% it fails, as above.

Not checked
-----------

- Glitch power. The run has no cell delays.
- Activity of nets that stay X. The four-state run starts from X, and 2,203 of
  the dump's 78,640 signals still hold X at the end of the run. How the layout
  tool counts changes to and from X was not checked.
- Gated clock branches. These take the clock's full activity. One session
  with the clock removed after the constraints, so that every pin took the
  dump's activity, gave the same total to 0.1 mW.
- The other bench runs, the shift mode and the SS and FF corners.
- The drop at the top. The slice's pins are taken as ideal, and the top's own
  straps and bumps are left out.
- Current density. No electromigration limit was judged.

Against the sign-off
--------------------

Once the bench's race was mended (commit ebd2f29), the sign-off's own power and
ir checks ran on the same two databases (``--only power,ir``) and passed:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen slice
     - ECO slice
   * - power at TT, sign-off
     - 89.98 mW
     - 90.22 mW
   * - drop VDD / VSS, sign-off
     - 0.757% / 0.785%
     - 0.761% / 0.787%
   * - worst place, sign-off
     - ``clkbuf_leaf_94_clk`` (11.016, 66.42)
     - the same
   * - drop VDD / VSS, layout tool
     - 1.895% / 1.584%
     - 1.896% / 1.585%

Power agrees within 0.2%. The drop does not: the sign-off reads it at the
cells, where the layout tool's worst cell is 9.33 mV (1.33%), and the layout
tool's worst point is at the register files' supply pins under the band. Which
of the two is nearer the truth for the register files' own supply is not
settled here, so the layout tool's figure stays listed in ``signoff/pending``
as ``slice_power_drop``.

Top setup and flat timing after the cell recovery (release 1.2)
===============================================================

Run ``signoff_release_1_2`` left the top's setup at +15.3 ps, 5.1 ps below
release 1.1's +20.4 ps, and flat timing in ``shift`` at +3,326.8 ps, 159.6 ps
below release 1.1's. This run found the causes on that layout and tried the
fixes on the whole top, each from synthesis to the final stage with the layout
tool's extraction, and then with ``signoff run --only slack,electrical,power``
and the project's flat timing and clock checks.

Causes
------

* The worst path in ``shift`` is the APB read path, from ``paddr`` through the
  register decode to ``prdata``: 626 ps of logic, with no register on it, at
  3.3 ns of slack. No repair sizes a path with that much slack, so its delay
  follows the placement. It shows in ``shift`` alone because ``clk`` runs at
  the 10 ns shift period there.

  .. code-block:: text

     paddr[6] (in)                        3210.12
     _100892_/Y (OR5x2_ASAP7_75t_L)       3424.84   fanout 6, 12.4 fF
     _100901_/Y (OR2x4_ASAP7_75t_L)       3545.58   fanout 11, 22.4 fF
     rebuffer71878/Y (BUFx2_ASAP7_75t_L)  3623.03   fanout 16
     _128137_/Y (INVx1_ASAP7_75t_L)       3772.35   slew 105.6 ps
     prdata[22] (out)                     3826.83   slack 3326.79

* The top's worst ``clk`` paths, in the divider's stages and the dot-product
  unit, run through LVT cells, while those of the scaling unit already use
  SLVT cells throughout.

Trials
------

A probe on release 1.2's routed top gave the slowest cell of every path under
20 ps the SLVT cell of the same outline: 401 cells took the layout's setup from
+10.4 to +11.6 ps, and the same on the APB read path moved it by only 113 ps,
because its slow arcs come from weak cells on large loads.

.. list-table::
   :header-rows: 1

   * - trial
     - layout setup / hold SS / hold FF, final (ps)
     - top cells
     - result
   * - release 1.2
     - +10.4 / +5.8 / +4.1
     - 105,880
     - sign-off +15.3 / +3.1 ps, flat ``shift`` +3,326.8 ps
   * - APB outputs at 6.5 ns in every stage
     - setup -12.9 at global route
     - not reached
     - the timing-driven placement changed, and the repair after the tree
       ended at -25.2 ps in the CG engine; stopped at global route
   * - APB outputs at 6.5 ns from the tree on, swap after the rounds
     - +20.0 / +7.1 / +4.4
     - 105,222
     - sign-off +22.9 / +3.8 ps, ``shift`` +3,640.9 ps, 419.02 mW
   * - as above, registers behind the stream inputs repaired with 20 ps more
       hold uncertainty, clock gates included
     - +20.0 / +19.7 / +4.7
     - 105,474
     - 260 cells in the first ECO round
   * - as above, clock gates left out, swap before the uncertainties are
       lifted (commit 65f8e89)
     - +20.0 / +19.7 / +4.7
     - 105,389
     - flat ``func`` +21.8 / +19.0 / +6.5 ps, ``shift`` +3,612.0 ps; skew
       29.2 / 25.3 ps

The trials' sign-off figures in the table were read with release 1.2's slice
views. The stream inputs' margin came from a trial on a slice with a faster
tree (run ``slice_clock_slew``), whose registers lay 10 to 17 ps before the
top's at SS: flat timing, which takes the port budgets from the mean over all
registers, then read ``eq_tready`` into ``u_eq_out.last_taken`` at -4.1 ps of
hold at SS. The first version put the uncertainty on 144 clock pins, four of
them clock gates' whose enables the stream inputs drive, and a gate's pin
uncertainty reaches every register behind it. Leaving the gates out took the
first round from 260 cells to 177.

In the final trial the flavour swap changed 235 cells of ``clk``'s paths and
none of ``pclk``'s, whose paths the repair behind the tree had already brought
inside the 6.5 ns budget. The top around the ECO slice starts from the top's
ECO stage and reached +15.8 ps in its layout: its five paths under 20 ps had
no cell left that the swap may change.

Not checked here: the sign-off's ``clocks``, ``drc`` and ``lvs`` steps, and the
top around the ECO slice's sign-off; the clean sign-off (run
``signoff_release_1_2_rc2``) runs them all.

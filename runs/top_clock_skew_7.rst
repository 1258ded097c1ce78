Top clock tree balanced by threshold flavour on the routed layout
==================================================================

Release 1.1's second candidate (commit 724abc7, run ``signoff_release_1_1_rc2``)
read a clock skew of 36.5 ps at SS and 30.7 ps at FF at the top in
``make top-clock-check``, against the plan's 30 ps. Six earlier runs had changed
the tree builder's settings or repaired the routed tree with the layout tool
(runs ``top_clock_skew`` to ``top_clock_skew_6``).

Cause
-----

Every register clock pin of that top was timed on its routed database with the
extraction that the clock check reads, at each corner, and grouped by the leaf
buffer that drives it (636 leaf buffers, 14,335 registers). Almost all of a
register's offset from the mean was already there at its leaf buffer's output:
the registers behind one leaf spread by 1.0 ps in the median, 2.6 ps at the
95th percentile and 5.4 ps at most (SS). The latest and the earliest
leaves all sat behind six clock gates, whose subtrees each spread widely:

.. list-table:: Registers behind six clock gates, offset from the mean (ps)
   :header-rows: 1

   * - clock gate
     - registers
     - SS
     - FF
   * - ``u_rx_in.u_port_gate`` (input stream)
     - 65
     - +9.8 to +19.2
     - +5.7 to +11.0
   * - ``u_ul.g_station[3].u_gate`` (uplink station 3)
     - 384
     - -1.6 to +17.0
     - -3.4 to +15.1
   * - ``u_cg.u_w_gate`` (CG engine, w)
     - 432
     - -3.2 to +15.5
     - +0.4 to +17.7
   * - ``u_cg.u_z_gate`` (CG engine, z)
     - 256
     - -15.6 to +14.6
     - -11.0 to +10.4
   * - ``u_sched.u_ysmp_gate`` (y samples)
     - 256
     - -15.6 to +0.3
     - -12.9 to -0.7
   * - ``u_ul.g_station[0].u_gate`` (uplink station 0)
     - 386
     - -17.4 to +4.6
     - -12.3 to +6.5

The tree builder balances the branches behind the clock gates only coarsely,
and leaves within one gated subtree end up to 30 ps apart once routed. Since
the spread sits at the leaf buffers' outputs, it can be mended there, leaf by
leaf, with no wire moved.

Change
------

The top's ECO stage (``flow/top/clock_balance.tcl``, called from
``flow/top/eco.tcl``) now balances the routed tree before the repair rounds, and
again after them if they moved it. A leaf buffer whose registers are late at
either corner, by more than the target over the earliest register, gets the
faster threshold flavour of the same cell (``BUFx8_ASAP7_75t_L`` becomes
``BUFx8_ASAP7_75t_SL``). The two flavours have the same outline and pins, so no
wire moves and the extraction stands. Where a leaf is already fast, the buffer
that drives it is taken, but only if every leaf behind it is later than the
mean at both corners, so that no early register is made earlier. Nothing is
made slower. The target is 2 ps inside the 30 ps limit, since the slices' clock
pins, which the check counts, are left out of the balance.

Runs
----

First the balance alone was run on the routed database of run
``signoff_release_1_1_rc2`` with that run's extracted wires, and the database
measured by the clock check, at 4 threads:

.. list-table::
   :header-rows: 1

   * - top
     - cells changed
     - skew SS / FF (ps)
     - setup / hold SS / hold FF, flow constraints (ps)
   * - release 1.1 candidate (724abc7)
     - 0
     - 36.5 / 30.7
     - +15.8 / +11.8 / +3.2
   * - the same, balanced to 28 ps
     - 37 buffers
     - 28.8 / 27.8
     - +15.8 / +9.5 / +1.7

The late ends now stand within 11 ps of the mean, and the slices' clock pins
(u_slice3 at 420.6 ps at SS) are the latest sinks. Hold at FF fell by 1.5 ps,
as the late registers now launch earlier; so the balance goes ahead of the
repair rounds, which mend hold.

Then the flow of commit 5e1f042 rebuilt the top's ECO and final stages in the
project's build, at 8 threads (log lines ``CLOCK BALANCE``):

.. list-table::
   :header-rows: 1

   * - step
     - skew SS / FF, flow's figure (ps)
     - flow setup / hold SS / hold FF (ps)
   * - routed, before the ECO stage
     - 37.6 / 33.4
     - +9.5 / +11.4 / +1.3
   * - balanced (47, then 5 buffers)
     - 27.7 / 27.8
     - +11.2 / +7.0 / -2.4
   * - after the two repair rounds (59 cells added)
     - 27.7 / 27.9, no second balance needed
     - +15.5 / +7.2 / +3.1
   * - final stage
     -
     - +15.5 / +7.2 / +3.1

On that top, ``make top-clock-check`` read 28.8 ps at SS and 27.6 ps at FF
(PASS), every slice's registers within 12.1 ps of the top's; flat timing in
``func`` read +18.0 ps of setup and +6.4 / +2.8 ps of hold at SS / FF, in
``shift`` +3,486.4 ps; the flow check, equivalence to the RTL, scan shift of all
40 chains and the cell count passed (367,720 cells, 23.7% SLVT). The top around
the ECO slice, rebuilt on it, needed no further change (0 cells in both
balances) and its equivalence, scan shift and flat timing passed.

The release's figures come from the clean sign-off of this commit (run
``signoff_release_1_1_rc3``).

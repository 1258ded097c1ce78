Slice: first whole sign-off run
===============================

The first whole sign-off of the slice ran on the layout of
`slice_first_routed <slice_first_routed.rst>`_ (final WNS 27.8 ps, hold 9.0 ps
fast) and took 18 minutes. Timing passed in both modes at every corner, as did
equivalence, the RTL proof, routing, LVS, the grid and the macros. Six checks
failed.

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": dl_addr[7]
   FAIL  gatesim      fail final/test=basic: fails from seed1, seed2, seed3, ones: BENCH FAIL (23 errors) test basic,
                      after: ERROR 63.456 ns edge 90: uplink beat 0: kind 0, expected 1 (file 1)
   ERROR power        error run: the workload test=basic fails on the final netlist: BENCH FAIL (23 errors) test basic
   ERROR ir           error run: the workload test=basic fails on the final netlist: BENCH FAIL (23 errors) test basic
   FAIL  drc          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
                      perpendicular to the M1 length' at (45.87, 10.66) in cgd_slice; stock blocks have none
   ERROR record       error run: runs/signoff.csv has no row for cgd_slice: run once with --record, and commit it

Unread input
------------

No downlink command reads bit 7 of ``dl_addr`` (CHAN takes [6:0], the pass
commands [2:0] and YSMP [0]), so the boundary register keeps seven bits. The
port stays at the interface's eight bits, and the bit is listed under
``[[allow]]`` in ``signoff/cgd_slice.toml`` with that reason.

Routed netlist in simulation
----------------------------

Every run of the bench failed on the routed netlist and passed on the
synthesized one, from every start. The sign-off equivalence check proved the two
netlists equal, and the RTL check proved the routed netlist against the RTL, so
the fault lies in the simulation and not in the netlist. We ran the sign-off
command's own flattened netlist of the routed slice in our simulator, four-state
from X, and every run passed with the right uplink data and latency.

The difference between the two netlists that matters is the scan multiplexer.
A probe on the sign-off simulation showed the enable of the row counter's clock
gate low while its own inputs (``count_valid`` high) called for high, at the
falling edge where nothing else moves, so the counter never advanced and the
uplink beats came out empty. Removing the scan input term of the flops from the
flattened netlist, which changes no function while ``scan_en`` is 0, cured the
simulation. Narrowed down, it takes only the 25 flops whose outputs feed the
enables of the 15 clock gates (``dl_valid_q``, ``dl_kind_q``, ``dl_addr_q[0]``,
``reset_active``, ``count_valid`` and 19 bits of the control pipeline). Chaining
those 25 flops among themselves did not help.

The layout keeps full scan, as the specification asks. The gate-level runs are
listed as open with a ``tool:`` reason, and ``make slice-gatesim`` stands in:
it runs all six bench runs on ``11_final.v`` with cell models made from the
libraries. To measure power and drop at all, the same layout flow was run once
more into ``build/cgd_slice/unscanned_control`` with those 25 flops left as
plain flops (``scan_exclude`` in a scratch copy of the settings), and judged
with ``-D layout=build/cgd_slice/unscanned_control``. There the sign-off
simulation passed every run, and power and drop were judged.

Drop
----

.. code-block:: text

   power_mw=89.903 (macro 58.6, sequential 13.7, combinational 12.5, clock 5.1, leakage 1.0)
   FAIL  ir   fail drop/VDD: 1.2044 % (at most 1), 8.43 mV at clkbuf_leaf_240_clk (70.146, 85.59)
              fail drop/VSS: 1.2103 % (at most 1), 8.47 mV at clkbuf_leaf_240_clk (70.146, 85.32)

The workload gives 90 mW at the typical corner, far below the 339 mW of the
flow's default activity. Two thirds of it is the register files' Liberty power
with the limits' 2 mW each. The drop stays under 1 mV outside the band and
rises along it to 7 mV on average at its middle (85 um), so the M5 straps carry
about 7 of the 8.5 mV and the rails and vias the rest. The straps were widened
from 0.216 um to 0.408 um, the next widths of the kit's M5 table being 0.312 and
0.408, which should bring the M5 part to 3.7 mV and the total near 0.75%.

Via rule on M1
--------------

The marker lies inside an ``OAI21x1`` at (45.87, 10.66). The router had drawn
an M1 wire over the cell's pin, 3 nm off the pin's V0, so the merged M1 was no
longer as wide as the via. The detailed router now keeps to the signal layers,
M2 to M6, as the specification states, and M1 holds the cells' own shapes
alone. The rebuilt slice routed with 0 markers and no M1 wire.

Record
------

No record existed for the slice. The second whole run was started with
``--record``.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - structure
     - 1 unread input
     - passes, 1 listed
   * - M1 wire length
     - (router's choice)
     - 0 um
   * - final setup WNS, SS (ps)
     - 27.8
     - 20.3
   * - final hold, FF (ps)
     - 9.0
     - 9.3
   * - M5 strap width (um)
     - 0.216
     - 0.408
   * - flow's drop estimate, default activity, FF
     - 9.91%
     - 5.68%
   * - global route overflow (gcell edges)
     - 46
     - 117

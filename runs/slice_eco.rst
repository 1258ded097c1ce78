Slice ECO: 26-bit norm accumulator with a saturating output
============================================================

Link simulation of strong users showed the diagonal estimates wrapping, because
the partial column norm of a slice wraps at 2^24. The change gives
``cgd_norm_acc`` two more accumulator bits (26, which holds 16 terms of up to
2^21) and saturates its 24-bit output at 2^24 - 1, as the reference model does
with ``norm_bits = 26``. We took it as an ECO on the routed slice, so the
outline, pins and macro placements stay those of the frozen layout.

The frozen RTL, benches and scripts are unchanged. ``make eco-rtl`` applies
``eco/norm_acc.patch`` and ``eco/bench_eco.patch`` to copies under
``build/eco``. The bench patch points the slice's ``wrap`` run at
``ul_eco.hex`` and the top's ``strong`` run at ``eq_eco.hex``.

Function
--------

* ``make eco-bench``: all six slice runs and all twelve top runs pass on the
  patched copy, in Verilator and in the project's simulator.
* ``make eco-bench-frozen``: the patched ``wrap`` run fails on the frozen RTL in
  both simulators, on the norm beats 1, 7 and 9. The patched ``strong`` run
  fails on the frozen RTL too (24 errors in each simulator), by hand.
* ``make eco-equiv``: the ECO netlist is proved equal to the patched RTL
  (EQUIVALENT, exit 0). The same proof of the frozen netlist against the
  patched RTL ends NOT-EQUIVALENT (exit 1), on the 192 norm bits of ``ul_data``.

Layout
------

``eco/cone_patch.py`` compares the patched synthesis with the frozen one.
Synthesis restructured 5,138 endpoints elsewhere without a change of function,
so the changed endpoints are the registers of ``u_herm.u_norm_acc`` and those
that they reach through logic: the 192 old and 16 new accumulator bits and
``ul_data[191:0]``. Their cones are copied from the new netlist back to the
registers, and 15 signals that the frozen layout already holds are reused.
``eco/edit.tcl`` then works on a copy of ``build/cgd_slice/11_final.odb``:

* the cones are added, the new flops take the clock leaf and scan enable of the
  bit below them and join its scan chain right behind it;
* gates left without loads are swept back to the registers;
* the new cells are placed at the mean of their neighbours and legalized with
  every frozen cell LOCKED;
* the touched nets lose their wires and are routed again (incremental global
  route, then detailed route); timing is repaired with the frozen cells locked
  and dont_touch, and without pin swaps, cloning, buffer removal or changes to
  the clock tree;
* the slice's own final stage adds fill and writes the DEF, netlist and GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells from the new cones
     - 1,318 (1,302 gates, 16 flops)
   * - cells removed
     - 1,286 (1,145 gates, 96 hold buffers, 45 repair buffers)
   * - cells added by repair
     - 947 (239 buffers, 708 hold buffers)
   * - frozen cells moved or resized
     - 0
   * - detailed route markers
     - 0
   * - scan chains
     - 980 983 989 985 983 981 981 981 flops (7,863)

Timing in ps from the flow's own reports; setup at the slow corner, hold at
both. The last two rows are the sign-off command's.

.. list-table::
   :header-rows: 1

   * - layout
     - setup WNS
     - setup TNS
     - hold, slow
     - hold, fast
   * - frozen, final
     - 20.3
     - 0
     - 13.8
     - 9.3
   * - ECO, cones added, before repair
     - -367.2
     - -16,940.8
     - 12.9
     - 5.6
   * - ECO, after repair (global routes)
     - -0.8
     - -0.8
     - 12.9
     - 10.0
   * - ECO, final
     - 4.1
     - 0
     - 13.8
     - 9.3
   * - frozen, sign-off
     - 26.1
     - 0
     - 15.4
     - 9.1
   * - ECO, sign-off
     - 12.4
     - 0
     - 16.1
     - 9.1

The worst path after the edits runs from the row decode in ``u_ctrl`` through
the new 26-bit ripple adder to ``acc[1][25]``. Repair sized and buffered it but
left 0.8 ps on one endpoint at global route, which extraction turned into 4.1 ps
of slack (12.4 ps at sign-off). The frozen slice's margin of 26 ps is not kept on
this path.

``flow/check_frozen.py`` finds the die, the core (862 rows), all 675 pins and
the six macros of the ECO layout equal to the frozen ones. On a copy of the
frozen DEF with ``clk`` moved up by four rows it fails with one difference.

Sign-off
--------

``signoff/cgd_slice_eco.toml`` includes the slice's limits and keeps outline,
pins, pin order, placement and clock tree frozen. The except list names the 16
new flops (new clock sinks) and the 1,286 removed cells.

The whole run (``make eco-signoff``, recorded) ends SIGNOFF OPEN: 25 checks
pass, among them frozen (0 changes outside the list), equiv, rtl, slack, drc,
lvs and routing. Open are the three rows that the frozen slice has too, under
the ECO's own name in ``signoff/pending``:

* gatesim on the final netlist, the same fault of the sign-off simulation as
  in the frozen slice. ``make eco-gatesim`` runs all six runs of the patched
  bench on ``build/eco/11_final.v`` in the project's simulator and passes;
* power and ir, which need that simulation.

``make eco-scan-sim`` shifts 256 bits through each of the eight chains of the
ECO netlist and passes. The mutants check passes, but one survivor sits on the
new saturation line: it makes one layer read its neighbour's accumulator. In
the ``slice_wrap`` norm beats only layers 1 and 4 saturate alone, and the other
six saturate only in the last beat, all together, so such a swap between two of
those can go unseen. Vectors with a lone saturating layer in each position would
catch it; they need a change of the model's vector generator, which this ECO
does not make.

Not checked here: the top closed around the ECO slice, and the slice views for
the top (abstract, timing models) from the ECO layout.

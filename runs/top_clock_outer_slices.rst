Outer slices' clock branches at the top
=======================================

The first full layout of release 1.2 (the chains ordered by leaf and the delay
cells for hold, with the slices' new views) failed ``make top-clock-check``:

.. code-block:: text

   CLOCK level=top clock=clk corner=slow ... skew_ps=30.1 limit_ps=30.0 FAIL
   CLOCK level=top clock=clk corner=fast ... skew_ps=39.7 limit_ps=30.0 FAIL
   HIER clock=clk corner=slow instance=u_slice0 pin_ps=176.4 ... offset_ps=22.2 limit_ps=20.0 FAIL
   HIER clock=clk corner=fast instance=u_slice0 pin_ps=113.9 ... offset_ps=28.4 limit_ps=20.0 FAIL
   HIER clock=clk corner=fast instance=u_slice3 pin_ps=110.4 ... offset_ps=24.8 limit_ps=20.0 FAIL

Cause
-----

The latest sinks were the outer slices, not registers. The tree builder had
hung all four slices' clock pins on one BUFx12 in the centre strip, each
behind a leaf buffer of its own. The outer slices' pins face the 10.8 um
channels, which hold no rows, so their leaf buffers stood at the strip's edges
(x = 228 and 473 um) and drove about 120 um of wire across the inner slices to
the pins (x = 108 and 594 um). Their pins arrived 10 to 14 ps after the inner
slices' and saw a slew of 66 ps against 35 ps, which adds about 7 ps inside
the slice by its timing model. Release 1.1's tree had reached the outer slices
through more levels and came out balanced; with the new netlist and views the
builder chose the shallow branch. A tighter skew limit for the builder (15 ps)
left these branches as they were.

Trials
------

Each trial changed the tree stage on the same placement, and the whole top was
routed and checked (offsets are the slices' registers after the top's, mean
against mean).

.. list-table::
   :header-rows: 1

   * - change at the tree stage
     - skew SS / FF (ps)
     - outer offsets SS / FF (ps)
     - check
   * - none (first full layout)
     - 30.1 / 39.7
     - 22.2, 18.7 / 28.4, 24.8
     - FAIL
   * - builder limit 15 ps
     - 29.2 / 37.9
     - 20.7, 21.0 / 26.6, 26.6
     - FAIL
   * - one BUFx12 before the other loads of the branch cell
     - 55.9 / 25.9
     - -37.3, -36.1 / -2.6, -1.6
     - FAIL
   * - two BUFx12 in series
     - 78.3 / 29.9
     - -59.7, -49.3 / -15.9, -5.9
     - FAIL
   * - outer leaves' wires at twice the width and spacing
     - 35.3 / 42.3
     - 24.7, 26.7 / 30.4, 30.8
     - FAIL
   * - the same, and outer leaves in the faster flavour
     - 28.4 / 40.0
     - 17.7, 13.2 / 28.7, 25.0
     - FAIL
   * - outer leaves fed from the cell above the branch, faster flavour
     - 77.0 / 32.8
     - -53.0, -58.9 / -10.6, -15.8
     - FAIL
   * - faster outer leaves, wide wires, one BUFx2 beside each other load
     - 27.6 / 33.0
     - -4.6, 4.4 / 15.5, 22.1
     - FAIL
   * - faster outer leaves, BUFx2 and a faster BUFx2 beside each other load
     - 36.8 / 26.3
     - -16.7, -17.8 / 6.7, 5.3
     - FAIL
   * - faster outer leaves, one BUFx2 beside each other load
     - 26.7 / 28.8
     - -5.2, -2.4 / 14.6, 17.3
     - PASS
   * - one BUFx2 beside each other load, outer leaves made faster in the
       ECO stage
     - 27.6 / 25.9
     - -6.4, -5.0 / 13.4, 14.7
     - PASS

The outer branches end in long wires, whose delay is nearly the same at SS and
FF, while the rest of the tree is mostly buffers, whose delay halves at FF. A
strong buffer before the rest of the tree therefore moves SS twice as far as
FF: one BUFx12 driving the branch's long wires put the outer slices 37 ps
early at SS and left FF barely changed. A small buffer placed beside each
load, driving no wire, adds a short step at both corners, and with the outer
leaves in the faster flavour it brings both corners inside the limits. Wider
wires on the outer branches made them later.

Change
------

The top's tree stage (``flow/top/cts.tcl``, "OUTER SLICES") puts one BUFx2
(``outer_slice_delay``) beside every other load of the cell where the slices'
branches part: the inner slices' leaf buffers and the two subtrees of the
registers, memories and gates. The ECO stage gives the outer slices' leaf
buffers the SLVT flavour of the same cell on the routed tree, before its
balance. The last two trials differ only in where that swap is made. Made at
the tree stage, the repair behind the tree read the outer slices far earlier
on the placement's wires than routing does, and moved about 15,000 more cells
to SLVT to close the paths into them: the top held 42,446 SLVT cells (40.2%,
over the 35% limit of ``make cells-check``), against 22,627 (21.4%) with the
swap in the ECO stage.

The top's setup on its own extraction fell from 15.5 ps to 10.4 ps with the
change; the sign-off's figure is in run ``signoff_release_1_2``.

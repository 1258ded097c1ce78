The register files' LEF pins in the slice's GDS view
====================================================

Both tops of release 1.1 stayed open on 48 M4.S.2 and 126 M4.W.3 markers at
the register files inside the slices (run ``signoff_release_1_1``). The cause
was written down as the sign-off's: it draws the LEF pins of the top's own
black boxes, not those of a black box inside a hardened block, so the router's
M4 patches and the grid's vias at a register file's pins stand on no metal in
the top's GDS. The rows were tried again from the project's side: the slice's
GDS view (``flow/slice/view_gds.py``, behind ``make slice-views``) now draws
the kit's LEF pins of each register file into its empty cell.

Runs
----

Each run took the release 1.1 layouts (slice and top as built from commit
a798e6e), changed only the slice's GDS view, merged the top's GDS again, and
ran the sign-off's ``drc`` (and ``lvs``) alone with its own ``--out``, at 6 or
7 cores.

.. list-table::
   :header-rows: 1

   * - view
     - slice drc, lvs
     - top drc (242 of 1,207 windows)
     - top lvs
   * - nothing drawn (release 1.1)
     - pass, pass
     - 48 M4.S.2, 126 M4.W.3
     - pass
   * - all LEF pins drawn, signal and supply (298 rectangles of 212 pins)
     - pass (default draw and seed 6), pass
     - 98 M4.S.2, no M4.W.3
     - pass
   * - signal pins alone (210 rectangles)
     - 
     - 48 M4.S.2, 126 M4.W.3, as with nothing drawn
     - 

.. code-block:: text

   all pins, top:
   PASS  lvs          7 of 7 items passed, 524 s
   OPEN  drc          3 of 4 items passed, 1470 s
         fail rule/M4.S.2: 98 of 'Min. horizontal spacing between M4 : 40nm' at (573.35, 99.90) ...
         note: nothing fails under the pending row cgd_top:drc:rule/M4.W.3 in signoff 1.6d: remove the row if its fault is mended

What the markers are
--------------------

Read in the windows' layouts (window 224 of both top runs, at x 128.2 um and
y 129.9 um in ``u_slice1``), each register file's M4 supply stripe ends 24 nm
from its column of signal pins, as the kit's LEF of ``fakeregfile_128x64``
draws them (signal pins at x 0 to 0.024 um, supply stripes from x 0.048 um).
The slice's grid puts a V4 via with its M4 patch on that end of the stripe
(x 128.076 to 128.192 um), and the router's wire ends on the signal pin at
x 128.216 um, 24 nm away, where the deck wants 40 nm.

* With nothing drawn, the patch stands alone: 48 M4.S.2 markers between it and
  the signal wire, and 126 M4.W.3 markers on the patch's width.
* With the signal pins alone drawn, the same 48 and 126 markers.
* With every pin drawn, the patch merges into the stripe: the M4.W.3 markers go,
  the same 48 M4.S.2 markers stay, and 50 more stand where other stripes end
  24 nm from a routed signal pin.

So every marker left is the LEF's own spacing of 24 nm between a supply stripe
and the signal pins, inside a register file's outline. The slice's own drc
on the same view passed, seed 6's window 25 included, which spans the pin edge
of ``u_fwd_ram.g_macro[0]`` where the top reads such markers in ``u_slice1``. The view is kept with
every pin drawn, so that the top's GDS holds metal wherever the slice's wires
and vias end; the rows for M4.W.3 are removed from ``signoff/pending``, and the
M4.S.2 rows stay as ``tool:`` rows with this cause.

``view_gds.py`` stops, and make with it, on a LEF rectangle it cannot read, on a
macro that the GDS lacks and on a cell that already has a layout; each was
seen to fail once (a RECT with three numbers, ``fakeram7_64x256`` against the
slice, and the view given to itself).

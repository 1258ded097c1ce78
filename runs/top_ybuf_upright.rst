Top: the y buffer stood upright
===============================

These runs try to open detailed routing of the top, which run O of
``top_column_channels`` left blocked at the y buffer's pins. Both trials
stand the two ``fakeram_256x128`` macros upright on the north edge of the
strip, so that the router can reach their pins. Neither trial came close to
run O at global route, so the flow was set back to run O's floorplan and
rebuilt. The top is still not routed in detail.

Timing is at SS for setup and FF for hold, in ps. Overflow is the global
router's total over the adjusted capacity, in tracks.

Cause
-----

The macro is 16.72 x 84 um. Its 267 signal pins are M4 stubs on its west
edge, and its obstruction covers the whole body on M1 to M4. Turned by 90
degrees (R90), as in run O, the stubs lie on a horizontal edge, where M4
would have to come in across its own direction, and the router stopped at
once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_ybuf0.u_macro/rd_out[0] (fakeram_256x128).

Upright (R0 or MY) the pins face west or east and M4 runs straight into
them. The macro is then 84 um tall, about half the core's height. Its top
stays on the core's north edge, so it spans y = 83.4 to 167.4 um, the same
height as the north state memories (93.9 to 140.7 um), and it closes M2 and
M4 across that whole span. Only M6 crosses it horizontally.

Trials
------

Both trials keep the state-memory columns, their channels and pin clearances
as in run O, with the north memories still 44.92 um above the south ones.
The y buffer's power stripes then run east and west, so its grid joins M4 to
M5, as the state memories' does. The rows under both macros and 10 um in
front of each pin edge (beyond the 2 um halo and the end caps) are removed.

* P: back to back in the middle of the strip, under the ``rx_*`` pins,
  2.16 um apart, pins facing west (``u_ybuf0``, R0, at 332.984, 83.376 um)
  and east (``u_ybuf1``, MY, at 351.864, 83.376 um).
* Q: each macro a halo inside the pin clearance of the north state memory
  beside it, pins facing each other across 39 um of rows under the ``rx_*``
  pins (``u_ybuf0``, MY, at 302.348 um and ``u_ybuf1``, R0, at 382.500 um,
  both at y = 83.376 um).

Both pass the floorplan check of the placed top (123 checks, the y buffer's
top at 167.376 um).

.. list-table::
   :header-rows: 1

   * - run, stage
     - setup WNS
     - setup TNS
     - hold, slow
     - hold, fast
     - cells
     - overflow
   * - O, global route (committed)
     - 20.8
     - 0
     - 40.4
     - 12.6
     - 118,626
     - 7
   * - P, placement
     - 36.1
     - 0
     - 11.4
     - -9.0
     - 106,369
     -
   * - P, clock tree
     - 2.0
     - 0
     - 23.7
     - 10.0
     - 122,964
     -
   * - P, global route, first route
     - -531.8
     - -180,853
     -
     -
     -
     - 15,849
   * - P, global route, during repair (stopped)
     - -342.1
     - -26,100.8
     -
     -
     - (11,625 buffers added)
     -
   * - Q, placement
     - 25.4
     - 0
     - 11.0
     - -5.7
     - 106,666
     -
   * - Q, clock tree
     - 2.3
     - 0
     - 17.8
     - 10.0
     - 120,648
     -
   * - Q, global route and repair
     - -118.8
     - -24,943.9
     - 40.7
     - 14.5
     - 131,919
     - 31,475

Run P was stopped during its repair at global route, once its overflow and
slack were clear.

Detailed route of run Q
-----------------------

The router found access to every pin, the y buffer's 534 included, and
began to route. It started from 46,841 markers, most of them M6 shorts over
the y buffer, and was stopped after iteration 6 (14 minutes on 8 threads), to
leave time to rebuild run O:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 46841.
   [INFO DRT-0199]   Number of violations = 37673.
   [INFO DRT-0199]   Number of violations = 12809.
   [INFO DRT-0199]   Number of violations = 11362.
   [INFO DRT-0199]   Number of violations = 10077.
   [INFO DRT-0199]   Number of violations = 3995.
   [INFO DRT-0199]   Number of violations = 3128.

Of the 12,809 markers after iteration 2, 5,582 were M6 shorts, and of the last
3,128, 1,279. The count was still falling by about a fifth an iteration.

Why the trials failed
---------------------

An upright y buffer is a wall 84 um tall for M2 and M4 in the north half of
the strip, and the CG engine's buses run east and west across exactly that
half, between the north state memories (p in the west, x in the east) and
the scale unit, which reads and writes p, r and x.

* In run P the wall stands in the middle of the CG engine. The placer put
  logic in the 21 um between each memory's pin clearance and the wall, and
  1,353 nets had pins on both sides of it above y = 83 um, against an
  estimated 850 free M6 tracks over it. The rx pins lie over the wall, so
  the receive registers were split to both sides as well. Of the 15,849
  tracks of overflow, 12,590 were on M6, most of them at x = 320 to 380 um.
* In run Q the walls stand 14 um in front of the north memories' pin edges,
  so the 521 signal pins of each must cross a y buffer on M6 or turn south
  below it. The overflow sat on the two macros (x = 300 to 320 and 380 to
  400 um, horizontal):

  .. code-block:: text

     [WARNING GRT-9012] 12% of the die asks for more than detailed routing can
     fill, up to 143% near (380.8, 78.7) um.

The row-free area is about the same as run O's (the rows over the north
memories come back), so the loss is one of shape, not of area. Placement is
already at 82% of the rows.

Run Q's floorplan, with the macros and without cells:

.. image:: cgd_top_ybuf_upright.png

Open
----

* The top is not routed in detail, and the final stage, the GDS, the
  extraction and sign-off were not reached. The flow stands at run O, whose
  global route is met and whose detailed route stops at the y buffer's pins.
  Rebuilt after the trials, it gave run O's figures again (33.3, -19.6 and
  20.8 ps at placement, clock tree and global route, 118,626 cells, 7 tracks
  over), and the flow check passed through global route.
* An upright y buffer needs the strip planned around an 84 um wall in its
  north half. Ideas not tried: a wider strip (a lower ``strip_utilization``),
  moving the north state memories so that the p and x buses pass south of
  the wall, or a y-buffer macro with its pins on the short edge, which could
  then lie along the north edge as in run O.
* No routed picture exists yet, so none is added.

Top: the y buffer behind the north memories
===========================================

The top's detailed route had stopped at once on the y buffer's pins in run O
(``top_column_channels``), and two upright placements in the middle of the
strip overflowed global route (``top_ybuf_upright``). These runs stand each
y-buffer macro upright on the north edge, back to back with a column's north
state memory, its pin edge facing the station at the strip's edge. Run W6 was
kept, and it is the first top that routes in detail.

Timing is at SS for setup and FF for hold, in ps. Overflow is the global
router's total over the adjusted capacity after the repair, in tracks.

Why the turned macro has no pin access
--------------------------------------

Each pin of ``fakeram_256x128`` is a 24 x 24 nm M4 square on the macro's long
edge, inside an M4 obstruction that covers the whole macro. Upright, M4 leaves
the pin along its own direction. Turned by 90 degrees, the only way out is a
V4 cut on the pin, and the kit asks for 11 nm of M4 beyond the cut at its ends,
which lands on the obstruction. Pin access on run O's routed-to-guides
database, before and after moving both macros so that the pins sit on M4
tracks as well as on M5 tracks, ended alike:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_ybuf0.u_macro/rd_out[0] (fakeram_256x128).
   534 pins have none ... Fixed metal, fill, blockages, neighbours or the
   die's edge shut them in.

So every strip macro must stand upright, and the floorplan script now refuses
a turned one.

Placement
---------

* Each y-buffer macro stands 2.16 um behind its column's north memory, on the
  core's north edge (y = 83.376 to 167.376 um), ``u_ybuf0`` R0 with its pins
  facing west and ``u_ybuf1`` MY facing east. Its 84 um wall then lies beside
  the north memory's, which already closes M2 and M4 from 93.9 to 140.7 um, so
  the CG engine between the columns stays whole.
* The read data go west and east to the stations and the downlink, and the
  write data from the ``rx_*`` pins reach the pins over the north memory on
  M5 to M7.
* The column's channel runs on under the y buffer to 6 um short of the
  station (y = 50.96 to 81.38 um), and the rows 6 um in front of the y
  buffer's pin edge, beyond the halo and the end caps, are removed.
* The strip stays 252.288 um wide. Only ``station_room``, the distance from
  the strip's edge to the y buffer's pin edge, changed from run to run.

.. list-table::
   :header-rows: 1

   * - run
     - station room (um)
     - placement setup
     - clock tree setup
     - global route setup
     - global route TNS
     - hold, fast
     - overflow
     - cells
   * - W1
     - 36
     - -16.3
     - -50.7
     - -76.0
     - -14,254
     - 10.9
     - 3,121
     - 131,513
   * - W3 (strip at 0.50, 277.8 um)
     - 32
     - -33.1
     - -84.1
     - -68.4
     - -9,147
     - 14.5
     - 136
     - 129,385
   * - W2
     - 28
     - 14.2
     - 7.4
     - -43.1
     - -1,205
     - 14.6
     - 54
     - 117,109
   * - W6 (kept)
     - 24
     - 48.1
     - -10.4
     - 13.2
     - 0
     - 15.1
     - 42
     - 119,913
   * - W5
     - 20
     - 40.2
     - 8.5
     - 5.1
     - 0
     - 14.8
     - 81
     - 121,212

A wide station room pushes the columns inward and narrows the CG engine
between them to 76 um (W1), which then stretched its dot-product and scaling
paths and the downlink to ``u_slice3``. A wider strip (W3) only lengthened the
band's wires. At 24 um the stations still fit beside the y buffer, and the
engine has 101 um between the columns' pin clearances. The M6 band over the
inner slices carries 661 and 655 nets on 860 tracks in W6, as before.

Detailed route
--------------

W2 was routed first, to see whether the router now reaches every pin: it
started from 1,825 markers after the first pass and ended with none, in about
five minutes on 8 threads. W6 was then routed in the project's build.

Slice: routing faults of the floorplan, found on a command trial
=================================================================

Before the slice RTL existed, the flow's commands were tried on a stand-in with
the slice's port list, the real channel-store wrapper and its six macros, and
little logic between them, in a forced 95 um die. Its timing and area mean
nothing. It was routed in detail to see whether the floorplan lets the router
reach the macros and the grid, and it showed three faults of the floorplan,
which the scripts now avoid.

Faults and fixes
----------------

* The macros were placed at the core's edges exactly, off the M4 tracks. The
  router found no access point for 551 macro pins (``DRT-0073``) and stopped.
  The macro pins lie on every third M4 track, so the floorplan script now puts
  each macro where its pins meet the tracks, within one track of the core's
  edge.
* The second column stood 23.36 um from the first, not a whole number of M5
  tracks. Every pin of the second column's macros then broke the M4 spacing to
  the macro's own supply pins, 684 markers at x = 33 um (``Metal Spacing``,
  ``Lef58SpacingEndOfLine``, ``Corner Spacing``, ``Lef58EolKeepOut`` on M4),
  while the first column had none. The second column now stands a whole number
  of M5 tracks from the first.
* The M5 straps were widened inside the band only, by a second shape over the
  strap. The router's rule that every M5 shape be one rectangle
  (``LEF58_RECTONLY``) failed at both ends of each widened strap, 72 markers.
  The straps are now doubled and widened over the whole height by the grid
  generator.

.. list-table::
   :header-rows: 1

   * - trial
     - detailed route
     - markers
   * - macros at the core's edges
     - stopped at DRT-0073
     - 551 pins without access
   * - macros on M4 tracks, columns 23.36 um apart, straps widened in the band
     - 4 rounds
     - 772 (684 at the second column's pins, 72 rect-only on M5)
   * - columns a whole number of M5 tracks apart, straps doubled and widened
     - clean
     - 0

The trial's database is scratch and is not kept.

Cell recovery in the layout (release 1.2)
=========================================

Release 1.1 placed 367,720 cells (run ``signoff_release_1_1_rc3``), 9% over
the synthesized netlists' 319,695. The growth was sorted by cause on release
1.1's final layouts with ``flow/cell_growth.py`` and ``make
repair-breakdown``, and each change of the plan (specification, "Cell
counts") was tried on the slice first, where a layout takes two minutes, and
judged at placement and global route.

Release 1.1
-----------

.. code-block:: text

   slice  HOLD final cells scan_links: 1703     functional: 644    memories: 126
   slice  HOLD without_hold_cells ends scan_links: 201 under 0 ps, worst -12.4 ps at FF
   slice  LINKS 7839 links, 3221 between leaves, 21933 um
   top    HOLD final cells scan_links: 11274    functional: 3708   memories: 621
   top    HOLD without_hold_cells ends scan_links: 3652 under 0 ps, worst -40.4 ps at FF
   top    LINKS 14440 links, 9936 between leaves, 65777 um
   top    REPAIR final setup, slew and length cells on nets of the slices' pins: 4399

Slice trials
------------

Cells at global route (logic cells without taps and fill), on release 1.1's
netlist and views:

.. list-table::
   :header-rows: 1

   * - trial
     - hold
     - setup
     - slew and length
     - ties
     - cells
     - setup / hold at FF (ps)
   * - release 1.1
     - 2,473
     - 2,202
     - 11
     - 400
     - 62,571
     - 19.5 / 10.0
   * - chains by leaf, delay cells for hold
     - 919
     - 2,518
     - 11
     - 400
     - 61,085
     - 18.7 / 9.9
   * - and no repair kept by the placements, shared ties
     - 851
     - 738
     - 592
     - 40
     - 60,165
     - 20.0 / 12.1
   * - and repair of missing hold ends only
     - 242
     - 778
     - 592
     - 40
     - 59,549
     - 19.9 / 9.0

A nearest-first order of the flops within and between leaves cut the slice's
link length from 21,756 to 14,249 um and the top's from 68,760 to 34,777 um,
but it joined more flops on one leaf that stand too close for hold: it took
95 more hold cells in the slice and 222 more in the top, so it was not kept.

Top trials
----------

No repair kept by the top's second placement took 1,281 more setup and slew
cells at global route than with the placement's own repair kept (12,988
against 11,707), because the repair after legal placement buffered 3,672 long
wires that the placement's repair had planned. Only the top's first placement,
which places the flops for the stitch, keeps no repair. A trial that kept the
first placement's repair too (with the nearest-first order) gave 106,237 cells
and the same clock misses, so it stayed off.

Release 1.2 build
-----------------

.. code-block:: text

   slice  SCAN REORDER ... links between leaves 3538 before, 419 after
   slice  TIES 6 runs of block pins, groups of 16, 360 tie cells merged
   slice  HOLD final cells scan_links: 56    functional: 174    memories: 12
   top    SCAN REORDER ... links between leaves 10467 before, 1333 after
   top    HOLD final cells scan_links: 531   functional: 1070   memories: 837

.. list-table::
   :header-rows: 1

   * - cause
     - slice 1.1
     - slice 1.2
     - top 1.1
     - top 1.2
   * - synthesized cells kept
     - 56,497
     - 56,873
     - 88,721
     - 89,145
   * - hold repair
     - 2,473
     - 242
     - 15,650
     - 2,435
   * - setup repair
     - 2,202
     - 775
     - 9,314
     - 10,135
   * - slew, length and fan-out repair
     - 11
     - 362
     - 1,918
     - 1,924
   * - ties
     - 400
     - 40
     - 65
     - 65
   * - port buffers
     - 670
     - 670
     - 324
     - 323
   * - clock tree
     - 317
     - 353
     - 981
     - 1,340
   * - scan-enable tree
     - 1
     - 234
     - 458
     - 508
   * - ECO rounds
     - 0
     - 0
     - 5
     - 5
   * - as placed
     - 62,571
     - 59,549
     - 117,436
     - 105,880

The top's synthesis follows the slices' timing views, and the new slice gave it
90,871 cells against 90,447. The slice's scan-enable buffers are now counted
as such (234), since the placement's repair no longer names them. The ECO
slice adds 887 cells to the frozen slice (577 of them hold cells of its own
repair, which keeps its script).

Not checked here: power, which the sign-off gives (run ``signoff_release_1_2``).

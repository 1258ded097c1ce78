Runs
====

Each row is a run that decided something, with its record beside this file.
Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner
for hold, with 5% OCV and 21 ps (setup) and 8 ps (hold) of uncertainty, in ps.
Cells are logic cells without taps and fillers. Overflow counts the global
router's edges over the adjusted capacity; all of them still had free tracks.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC markers
     - area (um²)
     - cells
   * - `slice_trial_routing <slice_trial_routing.rst>`_
     - detailed route (command trial, no result)
     -
     -
     -
     -
     - 551 pins, then 772, then 0
     -
     -
   * - `slice_clock_after_tree <slice_clock_after_tree.rst>`_, placed
     - placement
     - 47.0
     - 0
     - 7.7
     -
     -
     - 10,582
     - 59,651
   * - `slice_clock_after_tree <slice_clock_after_tree.rst>`_, final
     - extracted after detailed route
     - 24.7
     - 0
     - 9.6
     - 33
     - 0
     -
     -
   * - `slice_first_routed <slice_first_routed.rst>`_, placed
     - placement
     - 35.7
     - 0
     - 4.9
     -
     -
     - 10,588
     - 59,781
   * - `slice_first_routed <slice_first_routed.rst>`_, final
     - extracted after detailed route
     - 27.8
     - 0
     - 9.0
     - 46
     - 0
     - 10,853
     - 62,511

The placed slice of the last run:

.. image:: cgd_slice_placed.png

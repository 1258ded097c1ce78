Slice: sign-off again on the current files
==========================================

The slice's layout is the frozen one of ``slice_signoff_2``. Two of its inputs
changed since: the RTL of ``cgd_slice_ctrl`` (its assertions on the top's
rules wait for a reset of 16 cycles, commit aba5e8e) and the view GDS that
the top merges, whose via cells now carry the slice's name. The top's
``levels`` check refused the old report for the first change, so the whole run
was repeated on commit ef46efc, both modes, with ``--record``:

.. code-block:: text

   SIGNOFF OPEN cgd_slice (not signed off): 24 passed; open: gatesim, power, ir;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure that it writes to runs/signoff.csv came out as before, so the
file did not change. From report.json:

.. code-block:: text

   setup_slack_ns 0.026124    hold_slack_ns 0.009136    clock_skew_ns 0.018592
   utilisation_pct 64.26      placed_cells 62509         drc_violations 0
   lines_percent 100.0        branches_percent 96.55     mutants_percent 96.67

The open items are those of ``slice_signoff_2``: the sign-off command's own
simulation of the routed netlist fails every run with the same first error,
and power and ir need that run.

.. code-block:: text

   fail final/test=basic: fails from seed1, seed2, seed3, ones: BENCH FAIL (26 errors)
     test basic, after: ERROR 63.456 ns edge 90: uplink beat 0: kind 0, expected 1 (file 1)

A trial with the project's own clock-gate model changed to a non-blocking
latch changed nothing: that simulation takes its own cell models first. At
the top, the same command's simulation of the routed top, with the slices as
RTL, passes all 24 runs.

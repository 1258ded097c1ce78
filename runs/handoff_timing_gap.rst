Top: setup slack of the hand-off read-back against the sign-off
===============================================================

The hand-off read-back of the frozen top gives +2.0 ps of setup at SS in func,
at ``u_cg.u_diag.u_div.norm_den[15]``. The sign-off run ``signoff_top`` of the
same layout gives +20.9 ps, at ``u_slice3/dl_data[82]``, and puts
``norm_den[15]`` at +55.9 ps. The netlist is the same in both (the hand-off
copy of ``11_final.v`` and the sign-off's DEF agree cell for cell on the path),
and the slice's SS Liberty is the same file.

We timed both paths at SS, one session a case, in the layout tool's timer on the
hand-off netlist, and once in OpenROAD on the sign-off's own database. The gap
has two causes, and neither is the SDC or the libraries.

- Parasitics. The layout tool's extraction, which the hand-off writes and which
  is identical in timing to the flow's own ``11_final.spef``, holds 299.8 pF of
  net capacitance against 278.6 pF in the sign-off's extraction (sum of the
  SPEF net totals). The median net has 15% more capacitance and 2% less
  resistance. On the sign-off's SPEF ``norm_den[15]`` moves from +2.0 to
  +12.9 ps and ``dl_data[82]`` from +29.5 to +20.9 ps.
- The timer under case analysis. With scan_en held at 0 by
  ``set_case_analysis``, the layout tool's timer gives the AND chain behind
  ``u_cg.u_diag.op_denominator[34]`` larger cell delays than it gives with
  scan_en free, at the same load and input slew. That makes
  ``op_denominator[34]`` to ``norm_den[15]`` its worst path. OpenROAD times
  the same path, through ``_121135_``, with the case analysis at +63.5 ps,
  and its worst path to ``norm_den[15]`` starts at ``op_denominator[19]``
  (+55.9 ps, as in the sign-off). Of the 50.6 ps between the two timers on
  that path, 37.6 ps have built up by ``_121135_`` (5.4 ps on the first AND
  gate alone) and 6.9 ps more fall on the OA331 gate ``_133527_`` (A2 to Y,
  54.9 against 48.0 ps).

On both paths the clock latencies, uncertainty (21 ps), clock reconvergence
pessimism (13.8 ps) and derates (0.95 and 1.05) come out the same whichever SDC
is read. The hand-off SDC and ``constraints/cgd_top_func.sdc`` read as the
sign-off reads it (mean clock arrival behind the tree, every real clock
propagated) give equal slacks to 0.01 ps. The sign-off's library set, whose
sequential files drop the ``when`` condition of the clock gates' arcs, also
changes nothing here.

Sessions
--------

All at SS in func, on the hand-off netlist with the hand-off slice models,
except the last row.

.. list-table::
   :header-rows: 1

   * - session
     - SPEF
     - SDC
     - norm_den[15], ps
     - dl_data[82], ps
     - worst, ps
   * - a, as the read-back
     - hand-off
     - hand-off
     - +2.0
     - +29.5
     - +2.0
   * - b
     - sign-off
     - hand-off
     - +12.9
     - +20.9
     - +12.9
   * - c
     - hand-off
     - mode SDC
     - +2.0
     - +29.5
     - +2.0
   * - d
     - sign-off
     - mode SDC
     - +12.9
     - +20.9
     - +12.9
   * - d, sign-off libraries
     - sign-off
     - mode SDC
     - +12.9
     - +20.9
     - +12.9
   * - a, flow's final SPEF
     - ``11_final.spef``
     - hand-off
     - +2.0
     - +29.5
     - +2.0
   * - a, no case analysis
     - hand-off
     - hand-off without scan_en
     - +31.7
     - +29.5
     - (scan paths)
   * - OpenROAD, sign-off database
     - sign-off
     - mode SDC
     - +63.5 from op_denominator[34]
     - +20.9
     - +20.9

The ``dl_data[82]`` path agrees between the two timers on the sign-off's SPEF
to 0.01 ps, so on that path the difference is parasitics alone.

Report lines
------------

``norm_den[15]`` from ``op_denominator[34]`` on the sign-off's SPEF, first
cells of the chain. The layout tool's timer with the case analysis:

.. code-block:: text

     2.79   47.07   75.91  562.52 ^ u_cg.u_diag.op_denominator[34]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
            47.07    0.09  562.61 ^ _106312_/B (AND2x2_ASAP7_75t_SL)
     2.07   18.71   32.16  594.77 ^ _106312_/Y (AND2x2_ASAP7_75t_SL)
     1.84   27.82   39.08  634.09 ^ _106315_/Y (AND3x1_ASAP7_75t_SL)
     2.06   32.91   51.36  685.57 ^ _106316_/Y (AND4x1_ASAP7_75t_SL)
    20.83   47.61   23.01  782.62 v _121135_/Y (INVx4_ASAP7_75t_SL)
            51.49    7.57  790.19 v _133527_/A2 (OA331x1_ASAP7_75t_SL)
     1.87   28.78   54.87  845.06 v _133527_/Y (OA331x1_ASAP7_75t_SL)
                            12.90   slack (MET)

The same timer without the case analysis:

.. code-block:: text

            47.07    0.09  562.61 ^ _106312_/B (AND2x2_ASAP7_75t_SL)
     2.07   18.04   26.74  589.36 ^ _106312_/Y (AND2x2_ASAP7_75t_SL)
     1.84   27.04   29.42  619.02 ^ _106315_/Y (AND3x1_ASAP7_75t_SL)
     2.06   31.80   36.92  656.05 ^ _106316_/Y (AND4x1_ASAP7_75t_SL)
                            50.43   slack (MET)

OpenROAD with the case analysis, on the sign-off's database:

.. code-block:: text

            47.03    0.09  562.56 ^ _106312_/B (AND2x2_ASAP7_75t_SL)
     2.07   18.00   26.74  589.31 ^ _106312_/Y (AND2x2_ASAP7_75t_SL)
    20.83   47.71   23.00  745.01 v _121135_/Y (INVx4_ASAP7_75t_SL)
            51.58    7.57  752.59 v _133527_/A2 (OA331x1_ASAP7_75t_SL)
     1.87   28.09   47.99  800.58 v _133527_/Y (OA331x1_ASAP7_75t_SL)
                            63.45   slack (MET)

The capture side of ``norm_den[15]`` is the same in every session to 3 ps:

.. code-block:: text

   418.83 1127.83   clock network delay (propagated)
   -21.00 1106.83   clock uncertainty
    13.79 1120.63   clock reconvergence pessimism
   -35.67 1084.96   library setup time

Not checked
-----------

- Why the layout tool's timer picks slower arcs on this chain under the case
  analysis. Which side inputs are constant, and which arc it uses, were not
  traced, and no other cone was compared cell by cell.
- The capacitance gap by layer or by coupling against ground. The two
  extractions use the same rules file and the same via resistances, and the
  hand-off SPEF has 1.46 million resistors against 1.19 million.
- Paths from and to ports. The two SDCs gave the same worst slack, but the
  port budgets' reference pins were not compared one by one.
- TT and FF, hold, and the shift mode. The OpenROAD session ran only on the
  sign-off's SPEF, and sta was not used.
- The flow's own final figure (+15.4 ps, scan_en free) was not reproduced.
  Without the case analysis the hand-off SDC also times the scan paths at the
  core period, so its worst slack is not comparable.

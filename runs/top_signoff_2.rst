Top: second whole sign-off run, after the slew repair
====================================================

The first whole run of the top (run ``top_signoff``) failed electrical on one
pin: the scan-enable input of the west uplink station's clock gate,
``u_ul.g_station[0].u_gate.u_icg/SE``, at 0.3276 ns against the library's
0.32 ns at SS.

Cause and fix
-------------

The pin hung on ``rebuffer9406``, a BUFx16f that setup repair had put in front
of a cluster of 32 scan flops around (230, 111) um. The clock gate stands at
(338, 76) um, 108 um away, and its 46 fF of wire made the slew. The layout
tool's own report showed it and two data inputs on long wires behind BUFx3
cells, each a few ps over.

A repair of slew over the whole die (repair_design) had added 11,718 buffers
in one round, because the layout tool also buffers against crosstalk. The ECO
stage now gives each load over the limit a buffer of its own halfway along its
wire, in each round (commit 4f90220). The first round took the three loads;
the routed top kept its setup (+13.2 ps against +14.3 ps before) and hold.

Sign-off
--------

The slice's whole run was made again first, because its GDS view is now
written without a time stamp and ``levels`` asks for a run on the same file.
It is OPEN as before, on the same three items, with setup +26.1 ps and hold
+9.1 ps.

The top's run, both modes, ``-j 4``, with ``--record``, on the layout of commit
4f90220 (unchanged since):

.. code-block:: text

   SIGNOFF OPEN cgd_top (not signed off): 27 passed; open: drc, levels;
   not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed     setup +22.0 ps (SS), hold +9.2 ps (FF)
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed       421.3 mW at TT
   PASS  ir           2 of 2 items passed       drop/VDD 1.7096 %, drop/VSS 1.868 % (at most 2)
   PASS  lvs          7 of 7 items passed
   OPEN  drc          3 of 5 items passed       rule/M4.S.2 32, rule/M4.W.3 100 (tool rows)
   OPEN  levels       build/signoff_slice/report.json says OPEN

An earlier run of the same layout, before the slice's run was repeated and
before the slew row left ``signoff/pending``, ended FAIL on ``levels`` (no run
of the slice had judged its new GDS) and on the stale pending row; the layout
itself passed electrical there too.

The drc markers and the ``levels`` item stand as in run ``top_signoff``. The
run took 112 minutes beside a CI run and a second sign-off run; drc alone took
77 minutes of it.
